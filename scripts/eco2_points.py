#!/usr/bin/env python3
# Points that an ECO changed: the spares that it used and the new route statements of its changed nets

import argparse
import re
import sys


def say(text):
    print(f"eco2_points: {text}", flush=True)


def net_routes(path, names):
    """Route statements of the named nets in a DEF, as sets of text"""
    routes = {}
    current = None
    inside = False
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"^\s*- (\S+) ", line)
        if match:
            current = match.group(1).replace("\\", "")
            if current in names:
                routes[current] = set()
        if current in names:
            for statement in re.findall(r"(?:ROUTED|NEW) (\S+ \( [^)]* \).*?)(?= NEW |;|$)", line.strip()):
                routes[current].add(statement.strip())
    return routes


def main():
    parser = argparse.ArgumentParser(description="Points that an ECO changed")
    parser.add_argument("--before", required=True, help="DEF before the change")
    parser.add_argument("--after", required=True, help="DEF after the change")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--mapping", required=True, help="the spares that the change used")
    parser.add_argument("--spares", required=True, help="the spare stage's list, with each spare's place")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    names = {line.strip() for line in open(arguments.nets) if line.strip()}
    used = set()
    for line in open(arguments.mapping):
        if line.startswith("#") or not line.strip():
            continue
        used.add(line.split("\t")[2])
    places = {}
    for line in open(arguments.spares):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        places[fields[0]] = (float(fields[2]), float(fields[3]))
    missing = used - set(places)
    if missing:
        say(f"FAIL, used spares not in the list: {sorted(missing)[:3]}")
        return 1

    before = net_routes(arguments.before, names)
    after = net_routes(arguments.after, names)
    if set(after) != names:
        say(f"FAIL, {len(names - set(after))} changed nets are not in {arguments.after}")
        return 1
    points = [(name, *places[name]) for name in sorted(used)]
    for name in sorted(after):
        for statement in sorted(after[name] - before.get(name, set())):
            # Every point of the statement, and points at most 2 um apart along a wire, so that each square that a
            # long wire crosses holds one
            corners = [group.split()[:2] for group in re.findall(r"\( ([^)]*) \)", statement.split(" RECT ")[0])]
            x, y = int(corners[0][0]), int(corners[0][1])
            points.append((name, x / 1000.0, y / 1000.0))
            for other_x, other_y in corners[1:2]:
                end_x = x if other_x == "*" else int(other_x)
                end_y = y if other_y == "*" else int(other_y)
                steps = max(1, int(max(abs(end_x - x), abs(end_y - y)) // 2000) + 1)
                for step in range(1, steps + 1):
                    points.append((name, (x + (end_x - x) * step / steps) / 1000.0,
                                   (y + (end_y - y) * step / steps) / 1000.0))
    with open(arguments.out, "w") as out:
        out.write(f"# Points that ECO 2 changed, written by scripts/eco2_points.py: used spares, then the points of each new route statement, at most 2 um apart along a wire\n")
        for name, x, y in points:
            out.write(f"{name}\t{x:.3f}\t{y:.3f}\n")
    say(f"{len(used)} used spares and {len(points) - len(used)} points of the new route statements of {len(after)} nets written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
