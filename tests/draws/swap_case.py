#!/usr/bin/env python3
# Draw log with two processes swapped

import sys


def main():
    if len(sys.argv) != 3:
        print("usage: swap_case.py DRAW_LOG OUTPUT")
        return 2
    source, output = sys.argv[1:]
    with open(source) as log:
        lines = log.read().splitlines()

    # Find the first two draws of one time step by different processes
    fields = [line.split(" ") for line in lines]
    for index in range(len(lines) - 1):
        here, after = fields[index], fields[index + 1]
        if len(here) == 4 and len(after) == 4 and here[0] == after[0] and here[2] == after[2] == "draw" \
                and here[1] != after[1]:
            break
    else:
        print(f"swap_case: FAIL, no time step of {source} has draws by two processes")
        return 1

    # Give each draw the other's process, as a simulator that ran them in the other order would
    here[1], after[1] = after[1], here[1]
    lines[index] = " ".join(here)
    lines[index + 1] = " ".join(after)
    with open(output, "w") as log:
        log.write("\n".join(lines) + "\n")
    print(f"swap_case: swapped {here[1]} and {after[1]} at {here[0]} ns, lines {index + 1} and {index + 2}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
