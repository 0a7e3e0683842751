#!/usr/bin/env python3
"""ECO 2 route splice"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--mapped', required=True, help='DEF after the mapping, every old wire in place')
parser.add_argument('--routed', required=True, help='DEF of the routing session')
parser.add_argument('--nets', required=True, help='changed nets, one a line')
parser.add_argument('--layers', required=True, help="the plan's routing and cut layers, comma separated")
parser.add_argument('--tech-lef', required=True)
parser.add_argument('--kept', required=True, help='kept wire of each changed net: net, via name x y, or rect layer box')
parser.add_argument('--out', required=True)
args = parser.parse_args()

plan = set(args.layers.split(','))
changed = {line.strip() for line in open(args.nets) if line.strip()}


def def_name(name):
    return name.replace('\\', '')


# Cut layer of every via, from the technology and from each DEF's own via list, and each routing layer's width
via_cut = {}
width = {}
current = None
layer = None
for line in open(args.tech_lef):
    match = re.match(r'^VIA (\S+)', line)
    if match:
        current = match.group(1)
    match = re.match(r'^\s*LAYER (V\d+)\s*;', line)
    if match and current:
        via_cut[current] = match.group(1)
    if line.startswith('END ') and current and line.split()[1] == current:
        current = None
    match = re.match(r'^LAYER (M\d+)\s*$', line)
    if match:
        layer = match.group(1)
    match = re.match(r'^\s*WIDTH ([\d.]+)\s*;', line)
    if match and layer and layer not in width:
        width[layer] = round(float(match.group(1)) * 1000)
    if line.startswith('END ') and layer and line.split()[1] == layer:
        layer = None

# The kept wire of each changed net
kept = {}
for line in open(args.kept):
    fields = line.split()
    if fields[1] == 'via':
        kept.setdefault(fields[0], set()).add(('via', fields[2], int(fields[3]), int(fields[4])))
    else:
        kept.setdefault(fields[0], set()).add(('rect', fields[2]) + tuple(int(value) for value in fields[3:7]))


def shape(statement):
    """Geometry of one routing statement: a via at a point, a patch, or a wire segment with its extensions"""
    tokens = re.findall(r'\( [^)]* \)|\S+', statement)
    layer = tokens[0]
    points = []
    for token in tokens[1:]:
        if token.startswith('('):
            values = token.strip('()').split()
            points.append(values)
        elif token in via_cut:
            x, y = int(points[-1][0]), int(points[-1][1])
            return ('via', token, x, y)
        elif token == 'RECT':
            x, y = int(points[-1][0]), int(points[-1][1])
            dx0, dy0, dx1, dy1 = (int(value) for value in re.findall(r'-?\d+', statement.split('RECT')[1])[:4])
            return ('rect', layer, x + dx0, y + dy0, x + dx1, y + dy1)
    if len(points) != 2 or layer not in width:
        return None
    (x0, y0, *e0), (x1, y1, *e1) = points
    x0, y0 = int(x0), int(y0)
    x1 = x0 if x1 == '*' else int(x1)
    y1 = y0 if y1 == '*' else int(y1)
    half = width[layer] // 2
    ext0 = int(e0[0]) if e0 else half
    ext1 = int(e1[0]) if e1 else half
    if y0 == y1:
        (xa, ea), (xb, eb) = sorted([(x0, ext0), (x1, ext1)])
        return ('rect', layer, xa - ea, y0 - half, xb + eb, y0 + half)
    (ya, ea), (yb, eb) = sorted([(y0, ext0), (y1, ext1)])
    return ('rect', layer, x0 - half, ya - ea, x0 + half, yb + eb)


def segment(statement):
    """A two-point wire statement as its layer, direction, track, the two ends and their extension tokens"""
    tokens = re.findall(r'\( [^)]* \)|\S+', statement)
    if len(tokens) != 3 or not all(token.startswith('(') for token in tokens[1:]) or tokens[0] not in width:
        return None
    (x0, y0, *e0), (x1, y1, *e1) = (token.strip('()').split() for token in tokens[1:])
    x0, y0 = int(x0), int(y0)
    x1 = x0 if x1 == '*' else int(x1)
    y1 = y0 if y1 == '*' else int(y1)
    if y0 == y1:
        return tokens[0], 'h', y0, (x0, e0), (x1, e1)
    if x0 == x1:
        return tokens[0], 'v', x0, (y0, e0), (y1, e1)
    return None


def covered(rect, others):
    """Whether a rectangle lies inside the union of others on its layer"""
    layer, x0, y0, x1, y1 = rect
    boxes = [other[1:] for other in others if other[0] == layer and other[1] < x1 and x0 < other[3]
             and other[2] < y1 and y0 < other[4]]
    xs = sorted({x0, x1} | {value for box in boxes for value in (box[0], box[2]) if x0 < value < x1})
    ys = sorted({y0, y1} | {value for box in boxes for value in (box[1], box[3]) if y0 < value < y1})
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            mx, my = (xa + xb) / 2, (ya + yb) / 2
            if not any(box[0] <= mx <= box[2] and box[1] <= my <= box[3] for box in boxes):
                return False
    return True


def clean(statement, kept_rects, kept_segments):
    """A new route statement less what the kept wire already holds. The router runs its wire over the kept wire
    that it was given as a pin; left so, the overlap is a loop that the open extractor's connectivity cuts in the
    wrong place. A statement inside the kept metal goes, and a wire along a kept wire of its track keeps only its
    part beyond it, ending at the kept wire's end point."""
    geometry = shape(statement)
    if geometry is None or geometry[0] == 'via':
        return [statement]
    if covered(geometry[1:], kept_rects):
        return []
    wire = segment(statement)
    if wire is None:
        return [statement]
    layer, direction, track, (a, ea), (b, eb) = wire
    (a, ea), (b, eb) = sorted([(a, ea), (b, eb)])
    pieces = [((a, ea), (b, eb))]
    for other in kept_segments:
        if other[:3] != (layer, direction, track):
            continue
        c, d = sorted((other[3][0], other[4][0]))
        rest = []
        for (p, ep), (q, eq) in pieces:
            if d <= p or q <= c:
                rest.append(((p, ep), (q, eq)))
                continue
            if p < c:
                rest.append(((p, ep), (c, [])))
            if d < q:
                rest.append(((d, []), (q, eq)))
        pieces = rest
    out = []
    for (p, ep), (q, eq) in pieces:
        if q <= p:
            continue
        first = f'( {p} {track}{"".join(" " + value for value in ep)} )' if direction == 'h' else \
            f'( {track} {p}{"".join(" " + value for value in ep)} )'
        second = f'( {q} *{"".join(" " + value for value in eq)} )' if direction == 'h' else \
            f'( * {q}{"".join(" " + value for value in eq)} )'
        out.append(f'{layer} {first} {second}')
    return out


def read_def(path):
    """Split a DEF into the text before NETS, the net entries by name, and the text after"""
    text = open(path).read()
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    head, body, tail = text[:start + 1], text[start + 1:end + 1], text[end + 1:]
    for match in re.finditer(r'^\s*- (\S+) \+ (?:VIARULE .*?\+ LAYERS \S+ (V\d+)|RECT \S+ .*?\+ RECT (V\d+))', head, re.M):
        via_cut[match.group(1)] = match.group(2) or match.group(3)
    entries = {}
    order = []
    lines = body.split('\n')
    header = lines[0]
    entry = []
    for line in lines[1:]:
        if not line.strip():
            continue
        entry.append(line)
        if line.rstrip().endswith(';'):
            name = def_name(entry[0].split()[1])
            entries[name] = entry
            order.append(name)
            entry = []
    return head, header, entries, order, tail


def split_entry(entry):
    """Give an entry's lines before its routing, its routing statements, and the attributes after them"""
    text = ' '.join(line.strip() for line in entry)
    text = text.rstrip(';').rstrip()
    parts = re.split(r'\s(?=\+ )', text)
    before, routes, after = [], [], []
    for part in parts:
        match = re.match(r'\+ (ROUTED|FIXED|COVER|NOSHIELD) (.*)$', part)
        if match:
            routes.extend(statement.strip() for statement in re.split(r'\s+NEW\s+', match.group(2)) if statement.strip())
        elif routes:
            after.append(part)
        else:
            before.append(part)
    return before, routes, after


def held(statement):
    """Whether a routing statement lies outside the plan's layers"""
    layer = statement.split()[0]
    for token in statement.split()[1:]:
        if token in via_cut:
            return via_cut[token] not in plan
        if re.match(r'^[A-Za-z]\w*$', token) and token not in ('RECT', 'MASK', 'VIRTUAL', 'TAPER', 'STYLE'):
            sys.exit(f'eco2_splice: unknown via {token} in "{statement}"')
    return layer not in plan


def join_entry(before, routes, after):
    lines = []
    line = '   '
    for token in re.findall(r'\( [^)]* \)|\S+', ' '.join(before)):
        if len(line) > 100:
            lines.append(line)
            line = '     '
        line += ' ' + token
    lines.append(line)
    for index, statement in enumerate(routes):
        lines.append(('      + ROUTED ' if index == 0 else '      NEW ') + statement)
    for part in after:
        lines.append('      ' + part)
    lines[-1] += ' ;'
    return lines


head, header, mapped, order, tail = read_def(args.mapped)
_, _, routed, _, _ = read_def(args.routed)
print(f'eco2_splice: {len(order)} nets, {len(changed)} changed, {len(via_cut)} vias known')

# Each changed net keeps the old statements of its kept wire word for word, and takes the router's new routes from
# the routing session; a kept shape that no old statement gives, if any, comes from the session as it wrote it
new_total = 0
kept_total = 0
fallback_total = 0
dropped_total = 0
for name in sorted(changed):
    if name not in mapped:
        sys.exit(f'eco2_splice: changed net {name} is not in the mapped layout')
    if name not in routed:
        sys.exit(f'eco2_splice: changed net {name} is not in the routed layout')
    before, old_routes, after = split_entry(mapped[name])
    _, routes, _ = split_entry(routed[name])
    wanted = kept.get(name, set())
    found = set()
    old_kept = []
    for statement in old_routes:
        geometry = shape(statement)
        if held(statement) or geometry in wanted:
            old_kept.append(statement)
            found.add(geometry)
    new = []
    fallback = []
    for statement in routes:
        geometry = shape(statement)
        if geometry in wanted:
            if geometry not in found:
                fallback.append(statement)
                fallback_total += 1
            continue
        if held(statement):
            sys.exit(f'eco2_splice: the router put {statement} of {name} outside the plan')
        new.append(statement)
    kept_statements = old_kept + fallback
    kept_rects = [shape(statement)[1:] for statement in kept_statements
                  if shape(statement) is not None and shape(statement)[0] == 'rect']
    kept_segments = [wire for wire in map(segment, kept_statements) if wire is not None]
    cleaned = []
    for statement in new:
        cleaned.extend(clean(statement, kept_rects, kept_segments))
    dropped_total += len(new) - len(cleaned)
    new = cleaned + fallback
    new_total += len(new)
    kept_total += len(old_kept)
    mapped[name] = join_entry(before, new + old_kept, after)
print(f'eco2_splice: {new_total} new route statements, {kept_total} old ones kept, {fallback_total} kept shapes '
      f'written anew; new statements over the kept wire: {dropped_total} fewer after trimming')

with open(args.out, 'w') as out:
    out.write(head)
    out.write(header + '\n')
    for name in order:
        out.write('\n'.join(mapped[name]) + '\n')
    out.write(tail)
print(f'eco2_splice: wrote {args.out}')
