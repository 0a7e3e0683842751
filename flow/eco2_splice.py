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
parser.add_argument('--out', required=True)
args = parser.parse_args()

plan = set(args.layers.split(','))
changed = {line.strip() for line in open(args.nets) if line.strip()}


def def_name(name):
    return name.replace('\\', '')


# Cut layer of every via, from the technology and from each DEF's own via list
via_cut = {}
current = None
for line in open(args.tech_lef):
    match = re.match(r'^VIA (\S+)', line)
    if match:
        current = match.group(1)
    match = re.match(r'^\s*LAYER (V\d+)\s*;', line)
    if match and current:
        via_cut[current] = match.group(1)
    if line.startswith('END ') and current and line.split()[1] == current:
        current = None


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

# Each changed net takes the new routes on the plan's layers and keeps what it had on the others
kept_total = 0
new_total = 0
for name in sorted(changed):
    if name not in mapped:
        sys.exit(f'eco2_splice: changed net {name} is not in the mapped layout')
    if name not in routed:
        sys.exit(f'eco2_splice: changed net {name} is not in the routed layout')
    before, old_routes, after = split_entry(mapped[name])
    _, new_routes, _ = split_entry(routed[name])
    for statement in new_routes:
        if held(statement):
            sys.exit(f'eco2_splice: the router put {statement} of {name} outside the plan')
    kept = [statement for statement in old_routes if held(statement)]
    kept_total += len(kept)
    new_total += len(new_routes)
    mapped[name] = join_entry(before, new_routes + kept, after)
print(f'eco2_splice: {new_total} new route statements, {kept_total} kept on layers outside the plan')

with open(args.out, 'w') as out:
    out.write(head)
    out.write(header + '\n')
    for name in order:
        out.write('\n'.join(mapped[name]) + '\n')
    out.write(tail)
print(f'eco2_splice: wrote {args.out}')
