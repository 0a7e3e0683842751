#!/usr/bin/env python3
# DRC markers in the windows that hold spares or points of a change, before and after it

import argparse
import csv
import sys


class Failure(Exception):
    pass


def say(text):
    print(f"drc_spare_windows: {text}", flush=True)


def read_squares(path):
    squares = {}
    with open(path) as stream:
        rows = csv.DictReader(line for line in stream if not line.startswith("#"))
        for row in rows:
            try:
                key = (int(row["column"]), int(row["row"]))
                squares[key] = {
                    "box": tuple(float(row[name]) for name in ("x0_um", "y0_um", "x1_um", "y1_um")),
                    "state": row["state"],
                    "judged": int(row["judged_markers"]) if row["judged_markers"] else None,
                    "stock": int(row["stock_markers"]) if row["stock_markers"] else None,
                }
            except (KeyError, ValueError) as error:
                raise Failure(f"{path}: unreadable row {row} ({error})")
    if not squares:
        raise Failure(f"{path}: no squares")
    return squares


def read_spares(path, width=7):
    spares = []
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != width:
                raise Failure(f"{path}: line {number} has {len(fields)} fields, not {width}")
            if width == 7:
                spares.append((fields[0], float(fields[2]), float(fields[3])))
            else:
                spares.append((fields[0], float(fields[1]), float(fields[2])))
    if not spares:
        raise Failure(f"{path}: no spares")
    return spares


def square_of(squares, x, y):
    for key, square in squares.items():
        x0, y0, x1, y1 = square["box"]
        if x0 <= x < x1 and y0 <= y < y1:
            return key
    raise Failure(f"no square holds ({x:.3f}, {y:.3f})")


def main():
    parser = argparse.ArgumentParser(description="Stock and judged DRC markers of the squares that hold spares")
    parser.add_argument("--before", required=True, help="square table of the layout without spares")
    parser.add_argument("--after", required=True, help="square table of the layout with spares")
    parser.add_argument("--spares", help="the spare stage's list")
    parser.add_argument("--points", help="points that a change touched instead: name, x and y (um)")
    arguments = parser.parse_args()
    if bool(arguments.spares) == bool(arguments.points):
        raise Failure("give either --spares or --points")

    # Read both tables and the spares, and place each spare's corner in a square
    before = read_squares(arguments.before)
    after = read_squares(arguments.after)
    if set(before) != set(after):
        raise Failure("the two tables cut the die into different squares")
    spares = read_spares(arguments.spares) if arguments.spares else read_spares(arguments.points, width=3)
    counts = {}
    for name, x, y in spares:
        key = square_of(after, x + 0.01, y + 0.01)
        counts[key] = counts.get(key, 0) + 1
    say(f"{len(spares)} {'spares and ties' if arguments.spares else 'points'} in {len(counts)} squares")

    # Compare the markers of every such square
    problems = []
    stock_before = stock_after = 0
    rising = 0
    for key in sorted(counts):
        old, new = before[key], after[key]
        for label, square in (("before", old), ("after", new)):
            if square["state"] != "drawn" or square["stock"] is None:
                problems.append(f"square {key[0]}:{key[1]} is {square['state']} {label} the change")
        if new["judged"]:
            problems.append(f"square {key[0]}:{key[1]} holds {new['judged']} judged markers")
        if old["stock"] is None or new["stock"] is None:
            continue
        stock_before += old["stock"]
        stock_after += new["stock"]
        rising += new["stock"] > old["stock"]
    if problems:
        for problem in problems[:10]:
            say(problem)
        say(f"FAIL ({len(problems)} problems)")
        return 1
    delta = stock_after - stock_before
    say(f"stock markers in those squares: {stock_before} before, {stock_after} after, {delta:+d} "
        f"({delta / len(spares):+.2f} a {'spare or tie' if arguments.spares else 'point'}), rising in {rising} of "
        f"{len(counts)} squares")
    say("PASS (every square that the change touches drawn before and after, no judged marker)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError) as error:
        say(str(error))
        say("FAIL")
        sys.exit(1)
