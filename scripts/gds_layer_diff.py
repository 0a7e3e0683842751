#!/usr/bin/env python3
# GDS layer difference and mask list

import argparse
import fnmatch
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

# The stream names its via cells after the DEF's vias, and keeps instance names in property 1.
VIA_PREFIX = "VIA_"
NAME_PROPERTY = 1
EXAMPLES = 10
POLYGON_FLAGS = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths

start = time.time()


class Failure(Exception):
    pass


def progress(message):
    print(f"gds_layer_diff: {message} ({time.time() - start:.1f} s)", flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Compare two GDS files of a block layer by layer, and their placed cells")
    parser.add_argument("--old", required=True, help="GDS of the earlier release")
    parser.add_argument("--new", required=True, help="GDS of the later release")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--allowed", required=True,
                        help="comma list of layer names (or layer/datatype) that may change; M2 covers 20/0 alone, "
                             "so a changed pin fails unless M2.PIN is named too")
    parser.add_argument("--out", required=True, help="mask list to write")
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--allow-instances", default="", help="comma list of instance names (glob) that may change")
    return parser.parse_args()


def read_layer_names(technology_path):
    """Layer names by (layer, datatype), from the technology's LEF/DEF map, which the stream wrote with,
    and from its layer properties for the layers that only the cell libraries hold."""
    if not os.path.isfile(technology_path):
        raise Failure(f"no layer map {technology_path}")
    technology = ElementTree.parse(technology_path).getroot()
    names = {}
    stream_map = re.fullmatch(r"\s*layer_map\((.*)\)\s*", technology.findtext("reader-options/lefdef/layer-map") or "")
    if not stream_map:
        raise Failure(f"{technology_path}: no LEF/DEF layer map")
    for entry in stream_map.group(1).split(";"):
        fields = re.fullmatch(r"\s*'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'\s*", entry)
        if not fields:
            raise Failure(f"{technology_path}: layer map entry not understood: {entry}")
        names.setdefault((int(fields.group(2)), int(fields.group(3))), fields.group(1))

    # Drawing purposes take the bare name, others a suffix in the style of the stream's map (M1.PIN)
    properties_name = technology.findtext("layer-properties_file")
    if not properties_name:
        raise Failure(f"{technology_path}: names no layer properties file")
    properties_path = os.path.join(os.path.dirname(technology_path), properties_name)
    if not os.path.isfile(properties_path):
        raise Failure(f"no layer properties file {properties_path}")
    for entry in ElementTree.parse(properties_path).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)@", entry.findtext("source") or "")
        text = (entry.findtext("name") or "").strip()
        if not source or not text:
            continue
        label = re.fullmatch(r"\d+\s*/\s*\d+\s+(\S+)(?:\s+(\S+))?", text)
        if not label:
            raise Failure(f"{properties_path}: no layer name for {source.group(1)}/{source.group(2)}")
        layer, purpose = label.groups()
        name = layer if purpose in (None, "drawing") else f"{layer}.{purpose.upper()}"
        names.setdefault((int(source.group(1)), int(source.group(2))), name)
    return names


def layer_text(names, key):
    return f"{names.get(key, 'unmapped')} ({key[0]}/{key[1]})"


def resolve_allowed(names, allowed):
    """Each allowed entry is a name from the map or a layer/datatype pair."""
    by_name = defaultdict(list)
    for key, name in names.items():
        by_name[name].append(key)
    keys = set()
    for entry in [item.strip() for item in allowed.split(",") if item.strip()]:
        number = re.fullmatch(r"(\d+)/(\d+)", entry)
        if number:
            keys.add((int(number.group(1)), int(number.group(2))))
        elif entry in by_name:
            keys.update(by_name[entry])
        else:
            raise Failure(f"allowed layer {entry} is not in the layer map")
    return keys


def instance_key(array, cell_name):
    trans = str(array.cplx_trans) if array.is_complex() else str(array.trans)
    if array.is_regular_array():
        trans += f" array {array.a} {array.b} {array.na}x{array.nb}"
    return (cell_name, trans)


class Side:
    """One GDS file: its layers, its placed cells by instance, and its via cells, which are routing."""

    def __init__(self, label, path, top_name):
        self.label = label
        if not os.path.isfile(path):
            raise Failure(f"{label}: no file {path}")
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise Failure(f"{label}: no cell {top_name} in {path}")
        others = [cell.name for cell in self.layout.top_cells() if cell.name != top_name]
        if others:
            progress(f"{label}: other top cells left out: {' '.join(sorted(others))}")
        self.dbu = self.layout.dbu
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

        # Sort the top's instances into vias and placed cells
        cell_names = {index: self.layout.cell(index).name for index in self.top.called_cells()}
        self.vias = {index for index, name in cell_names.items() if name.startswith(VIA_PREFIX)}
        self.placed_cells = set(cell_names) - self.vias
        self.placements = Counter()
        self.instances = defaultdict(list)
        self.multiplicity = Counter({self.top.cell_index(): 1})
        via_count = 0
        for instance in self.top.each_inst():
            array = instance.cell_inst
            index = array.cell_index
            self.multiplicity[index] += array.size()
            if index in self.vias:
                via_count += 1
                continue
            key = instance_key(array, cell_names[index])
            self.placements[key] += 1
            self.instances[key].append((instance.property(NAME_PROPERTY), array))

        # Count placements below the top, where cells hold cells
        for index in self.layout.each_cell_top_down():
            if index == self.top.cell_index() or not self.multiplicity[index]:
                continue
            for instance in self.layout.cell(index).each_inst():
                self.multiplicity[instance.cell_index] += self.multiplicity[index] * instance.cell_inst.size()
        progress(f"{label}: read {path}, {sum(self.placements.values())} placed cells, "
                 f"{len(self.placed_cells)} cell masters, {via_count} vias, {len(self.vias)} via masters, "
                 f"{len(self.layers)} layers")

    def shape_count(self, key):
        index = self.layers.get(key)
        if index is None:
            return 0
        return sum(self.layout.cell(cell).shapes(index).size() * count for cell, count in self.multiplicity.items())

    def iterator(self, key, routing_only, window=None):
        iterator = self.top.begin_shapes_rec(self.layers[key])
        if routing_only:
            iterator.unselect_cells(list(self.placed_cells))
        if window is not None:
            iterator.region = window
        return iterator

    def routing_has(self, key):
        index = self.layers.get(key)
        if index is None:
            return False
        if not self.top.shapes(index).is_empty():
            return True
        return any(not self.layout.cell(via).bbox(index).empty() for via in self.vias)

    def polygons(self, key, routing_only=True, window=None):
        if key not in self.layers:
            return db.Region()
        iterator = self.iterator(key, routing_only, window)
        iterator.shape_flags = POLYGON_FLAGS
        return db.Region(iterator)

    def texts(self, key, routing_only=True, window=None):
        found = set()
        if key not in self.layers:
            return found
        iterator = self.iterator(key, routing_only, window)
        iterator.shape_flags = db.Shapes.STexts
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            found.add((text.string, text.x, text.y))
            iterator.next()
        return found


def compare_placements(old, new, allowed_names):
    """Pair the placements that differ. An instance name found in both files is a move or a changed cell.
    Where a name is missing, another cell at the same place is a changed cell and the same cell elsewhere
    is a move. The rest are added or removed."""
    removed = old.placements - new.placements
    added = new.placements - old.placements

    def expand(side, difference):
        entries = []
        for key, count in sorted(difference.items()):
            entries += [(key,) + entry for entry in side.instances[key][:count]]
        return entries

    removed_entries = expand(old, removed)
    added_entries = expand(new, added)
    groups = {"added": [], "removed": [], "moved": [], "changed cell": []}

    def pair(before, after):
        kind = "moved" if before[0][0] == after[0][0] else "changed cell"
        groups[kind].append((before, after))

    # Pair by instance name
    added_by_name = defaultdict(list)
    for entry in added_entries:
        if entry[1] is not None:
            added_by_name[entry[1]].append(entry)
    left = []
    for entry in removed_entries:
        candidates = added_by_name.get(entry[1]) if entry[1] is not None else None
        if candidates:
            pair(entry, candidates.pop())
        else:
            left.append(entry)
    unpaired = [entry for entry in added_entries if entry[1] is None] + \
        [entry for entries in added_by_name.values() for entry in entries]

    # Pair what lacks a name, by place and then by cell
    for field in (1, 0):
        unnamed = defaultdict(list)
        named = defaultdict(list)
        for entry in unpaired:
            (named if entry[1] else unnamed)[entry[0][field]].append(entry)
        still_left = []
        for entry in left:
            pools = [unnamed[entry[0][field]]] + ([] if entry[1] else [named[entry[0][field]]])
            pool = next((pool for pool in pools if pool), None)
            if pool is None:
                still_left.append(entry)
            else:
                pair(entry, pool.pop(0))
        left = still_left
        unpaired = [entry for pools in (unnamed, named) for entries in pools.values() for entry in entries]
    groups["removed"] = [(entry, None) for entry in left]
    groups["added"] = [(None, entry) for entry in unpaired]

    def allowed(entry):
        return entry is not None and entry[1] is not None and \
            any(fnmatch.fnmatchcase(entry[1], pattern) for pattern in allowed_names)

    failing = {}
    for kind, pairs in groups.items():
        failing[kind] = [(before, after) for before, after in pairs if not (allowed(before) or allowed(after))]
    return groups, failing, removed, added


def describe(entry, dbu):
    if entry is None:
        return "nothing"
    (cell_name, _), name, array = entry
    trans = array.trans
    orientation = str(trans).split()[0]
    return f"{name or 'unnamed'} {cell_name} at {trans.disp.x * dbu:.3f},{trans.disp.y * dbu:.3f} {orientation}"


def placement_windows(side, difference):
    """Outlines of the placements that differ, over which the whole layout is compared."""
    boxes = db.Region()
    for key, count in difference.items():
        for _, array in side.instances[key][:count]:
            boxes.insert(array.bbox(side.layout))
    return boxes


def compare_cell_contents(old, new, keys):
    """The library cells placed in both files must hold the same shapes."""
    old_cells = {old.layout.cell(index).name: index for index in old.placed_cells}
    new_cells = {new.layout.cell(index).name: index for index in new.placed_cells}
    differences = []
    for name in sorted(set(old_cells) & set(new_cells)):
        old_cell = old.layout.cell(old_cells[name])
        new_cell = new.layout.cell(new_cells[name])
        for key in keys:
            old_index = old.layers.get(key)
            new_index = new.layers.get(key)
            old_empty = old_index is None or old_cell.bbox(old_index).empty()
            new_empty = new_index is None or new_cell.bbox(new_index).empty()
            if old_empty and new_empty:
                continue
            old_region = db.Region() if old_empty else db.Region(old_cell.begin_shapes_rec(old_index))
            new_region = db.Region() if new_empty else db.Region(new_cell.begin_shapes_rec(new_index))
            area = (old_region ^ new_region).area() * old.dbu * old.dbu
            old_texts = set() if old_empty else cell_texts(old_cell, old_index)
            new_texts = set() if new_empty else cell_texts(new_cell, new_index)
            texts = len(old_texts ^ new_texts)
            if area or texts:
                placements = max(old.multiplicity[old_cells[name]], new.multiplicity[new_cells[name]])
                differences.append((name, key, area * placements, texts * placements))
    progress(f"compared {len(set(old_cells) & set(new_cells))} cells placed in both files, "
             f"{len(differences)} cell layers differ")
    return differences


def cell_texts(cell, index):
    found = set()
    iterator = cell.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found.add((text.string, text.x, text.y))
        iterator.next()
    return found


def compare_layer(old, new, key, windows):
    """XOR of one layer: the routing flat, then the whole layout inside the places that differ,
    so that a difference that cell shapes cover in both files does not count."""
    if old.routing_has(key) or new.routing_has(key):
        routing_xor = old.polygons(key) ^ new.polygons(key)
        text_xor = old.texts(key) ^ new.texts(key)
    else:
        routing_xor, text_xor = db.Region(), set()
    window = routing_xor + windows
    for _, x, y in text_xor:
        window.insert(db.Box(x - 1, y - 1, x + 1, y + 1))
    if window.is_empty():
        return 0.0, 0
    window.merge()
    old_full = old.polygons(key, routing_only=False, window=window) & window
    new_full = new.polygons(key, routing_only=False, window=window) & window
    area = (old_full ^ new_full).area() * old.dbu * old.dbu
    texts = old.texts(key, routing_only=False, window=window) ^ new.texts(key, routing_only=False, window=window)
    return area, len(texts)


def main():
    arguments = parse_arguments()
    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    names = read_layer_names(arguments.layer_map)
    allowed = resolve_allowed(names, arguments.allowed)
    allowed_instances = [item.strip() for item in arguments.allow_instances.split(",") if item.strip()]
    progress(f"{len(names)} layer names from {arguments.layer_map}, allowed: "
             f"{', '.join(layer_text(names, key) for key in sorted(allowed)) or 'none'}")

    old = Side("old", arguments.old, arguments.top)
    new = Side("new", arguments.new, arguments.top)
    if old.dbu != new.dbu:
        raise Failure(f"database units differ: {old.dbu} and {new.dbu} um")
    failures = []

    # Compare the placed cells by cell and transformation
    groups, failing, removed, added = compare_placements(old, new, allowed_instances)
    same = sum((old.placements & new.placements).values())
    progress(f"instances: old {sum(old.placements.values())}, new {sum(new.placements.values())}, same {same}, "
             + ", ".join(f"{len(pairs)} {kind}" for kind, pairs in groups.items()))
    for kind, pairs in failing.items():
        if not pairs:
            continue
        failures.append(f"FAIL instances: {len(pairs)} {kind}")
        for before, after in pairs[:EXAMPLES]:
            if kind == "added":
                failures.append(f"FAIL instance added: {describe(after, old.dbu)}")
            elif kind == "removed":
                failures.append(f"FAIL instance removed: {describe(before, old.dbu)}")
            else:
                failures.append(f"FAIL instance {kind}: {describe(before, old.dbu)} -> {describe(after, old.dbu)}")
        if len(pairs) > EXAMPLES:
            failures.append(f"FAIL instance {kind}: {len(pairs) - EXAMPLES} more")
    windows = placement_windows(old, removed) + placement_windows(new, added)
    windows.merge()

    # Compare the library cells themselves
    keys = sorted(set(old.layers) | set(new.layers))
    cell_differences = compare_cell_contents(old, new, keys)
    cell_area = Counter()
    cell_texts_changed = Counter()
    for cell_name, key, area, texts in cell_differences:
        cell_area[key] += area
        cell_texts_changed[key] += texts
        failures.append(f"FAIL cell {cell_name}: content differs on {layer_text(names, key)}")

    # XOR each layer
    rows = []
    changed_layers = []
    for key in keys:
        layer_start = time.time()
        area, texts = compare_layer(old, new, key, windows)
        area += cell_area[key]
        texts += cell_texts_changed[key]
        only = [side.label for side in (old, new) if key not in side.layers]
        changed = bool(area or texts or only)
        counts = (old.shape_count(key), new.shape_count(key))
        xor = f"{area:.4f} um2" + (f", {texts} texts" if texts else "")
        rows.append((names.get(key, "unmapped"), f"{key[0]}/{key[1]}", counts[0], counts[1], xor,
                     "changed" if changed else "same"))
        note = f", only in the {'old' if only == ['new'] else 'new'} file" if only else ""
        progress(f"layer {layer_text(names, key)}: shapes {counts[0]}/{counts[1]}, xor {xor}{note}, "
                 f"{'changed' if changed else 'same'} in {time.time() - layer_start:.1f} s")
        if changed:
            changed_layers.append(key)
            if key not in allowed:
                failures.append(f"FAIL layer {layer_text(names, key)} changed and is not allowed: xor {xor}{note}")

    # Write the mask list
    with open(arguments.out, "w") as stream:
        stream.write(f"# {arguments.top}: {arguments.old} against {arguments.new}\n")
        stream.write(f"# {'layer':<10} {'gds':>7} {'old shapes':>11} {'new shapes':>11}  {'xor':<24} status\n")
        for name, number, old_count, new_count, xor, status in rows:
            stream.write(f"{name:<12} {number:>7} {old_count:>11} {new_count:>11}  {xor:<24} {status}\n")
    progress(f"wrote {arguments.out}")

    changed_text = ", ".join(layer_text(names, key) for key in changed_layers) or "none"
    if failures:
        for line in failures:
            print(line)
        print(f"FAIL: {len(failures)} finding{'' if len(failures) == 1 else 's'}, changed layers: {changed_text}")
        return 1
    print(f"PASS: changed layers: {changed_text}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL: {error}")
        sys.exit(2)
