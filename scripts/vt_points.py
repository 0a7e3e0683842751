#!/usr/bin/env python3
"""Corners of the cells that a threshold swap changed"""

import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
MACRO = re.compile(r"MACRO (\S+)\s(.*?)END \1", re.S)
SIZE = re.compile(r"SIZE ([\d.]+) BY ([\d.]+)")


def main():
    parser = argparse.ArgumentParser(description="Write both corners of each swapped cell as DRC points")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="DEF after the swap")
    parser.add_argument("--swaps", required=True, type=Path, help="the swap's list: instance, old and new master")
    parser.add_argument("--lef", required=True, type=Path, action="append", help="cell LEF, once a file")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    # Read the swapped instances and the cells' sizes
    swaps = {}
    for line in args.swaps.read_text().splitlines():
        if line and not line.startswith("#"):
            name, old, new = line.split("\t")
            swaps[name] = new
    sizes = {}
    for lef in args.lef:
        for macro in MACRO.finditer(lef.read_text()):
            size = SIZE.search(macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))

    # Find each instance's place, and refuse one that is missing or not on its new master
    points = []
    found = set()
    for line in args.def_file.read_text().splitlines():
        match = COMPONENT.match(line)
        if not match or match.group(1).replace("\\", "") not in swaps:
            continue
        name = match.group(1).replace("\\", "")
        master = match.group(2)
        if master != swaps[name]:
            print(f"vt_points: FAIL, {name} is a {master}, not {swaps[name]}")
            return 1
        width, height = sizes[master]
        x = int(match.group(3)) / args.dbu
        y = int(match.group(4)) / args.dbu
        points.append(f"{name}\t{x:.3f}\t{y:.3f}")
        points.append(f"{name}\t{x + width:.3f}\t{y + height:.3f}")
        found.add(name)
    missing = sorted(set(swaps) - found)
    if missing:
        print(f"vt_points: FAIL, not in {args.def_file}: {' '.join(missing)}")
        return 1
    args.out.write_text("\n".join(points) + "\n")
    print(f"vt_points: {len(found)} cells, {len(points)} points written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
