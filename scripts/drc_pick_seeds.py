#!/usr/bin/env python3
# Seeds of earlier DRC draws whose windows hold every square that a change touched, picked greedily

import argparse
import csv
import sys


def rows(path):
    with open(path) as stream:
        return list(csv.DictReader(line for line in stream if not line.startswith("#")))


def main():
    parser = argparse.ArgumentParser(description="Pick earlier DRC seeds that draw every square of a change")
    parser.add_argument("--points", required=True, help="points of the change: name, x and y (um), tab separated")
    parser.add_argument("--squares", required=True, help="square table of the earlier layout (scripts/drc_windows.py)")
    parser.add_argument("--seeds", required=True, help="seed table of the earlier layout (scripts/drc_windows.py)")
    arguments = parser.parse_args()

    squares = [(int(row["column"]), int(row["row"]), float(row["x0_um"]), float(row["y0_um"]), float(row["x1_um"]),
                float(row["y1_um"])) for row in rows(arguments.squares)]
    need = set()
    with open(arguments.points) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            _, x, y = line.rstrip("\n").split("\t")
            x, y = float(x), float(y)
            inside = [(column, row) for column, row, x0, y0, x1, y1 in squares if x0 <= x < x1 and y0 <= y < y1]
            if not inside:
                print(f"drc_pick_seeds: FAIL point {x} {y} lies in no square")
                return 1
            need.add(inside[0])
    draws = [(row["seed"], {tuple(map(int, square.split(":"))) for square in row["squares"].split()})
             for row in rows(arguments.seeds)]
    left = set(need)
    picked = []
    while left:
        seed, drawn = max(draws, key=lambda draw: len(draw[1] & left))
        if not drawn & left:
            print(f"drc_pick_seeds: FAIL {len(left)} squares drawn by no earlier seed: "
                  f"{' '.join(f'{c}:{r}' for c, r in sorted(left))}")
            return 1
        picked.append(seed)
        left -= drawn
    print(f"drc_pick_seeds: {len(need)} squares, {len(picked)} seeds: {' '.join(picked)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
