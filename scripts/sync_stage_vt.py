#!/usr/bin/env python3
"""Synchronizer stage flavour"""

import argparse
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^(\s*)(DFFHQNx\d+|SDFHx\d+)_ASAP7_75t_(L|R|SL)(\s+)(\\?\S*\.sync_stage[12]\S*)(\s*\()")
FLAVOURS = ("L", "R", "SL")


def main():
    parser = argparse.ArgumentParser(description="Put every synchronizer stage of a netlist on one Vt flavour")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--vt", required=True, choices=FLAVOURS)
    parser.add_argument("--expect", required=True, type=int, help="number of stage flops in the netlist")
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--check", action="store_true", help="only check that every stage is on the flavour")
    args = parser.parse_args()

    # Rewrite the master of each stage flop, by the wrappers' register names
    lines = args.netlist.read_text().split("\n")
    rows = []
    for index, line in enumerate(lines):
        match = FLOP.match(line)
        if not match:
            continue
        indent, base, flavour, space, name, rest = match.groups()
        new_master = f"{base}_ASAP7_75t_{args.vt}"
        rows.append((name.lstrip("\\"), f"{base}_ASAP7_75t_{flavour}", new_master))
        lines[index] = indent + new_master + space + name + rest + line[match.end():]

    # Refuse a netlist whose stage count differs from the design's
    report = [f"{'instance':55} {'was':24} now", "-" * 104]
    report += [f"{name:55} {old:24} {new}" for name, old, new in sorted(rows)]
    report.append(f"sync_stage_vt: {len(rows)} stage flops, {args.expect} expected")
    args.report.write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if len(rows) != args.expect:
        print(f"sync_stage_vt: FAIL, found {len(rows)} stage flops in {args.netlist}, expected {args.expect}")
        return 1

    # In a check, name the stages that are on another flavour
    if args.check:
        others = [name for name, old, new in rows if old != new]
        for name in sorted(others):
            print(f"sync_stage_vt: FAIL, {name} is not on {args.vt}")
        if others:
            return 1
        print(f"sync_stage_vt: PASS, every stage of {args.netlist} is on {args.vt}")
        return 0

    args.netlist.write_text("\n".join(lines))
    print(f"sync_stage_vt: PASS, rewrote {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
