#!/usr/bin/env python3
# DRC window coverage

import argparse
import csv
import hashlib
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10
NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
MARKER = re.compile(r"^(\S+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)$")


class Failure(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Which squares of the die the sign-off DRC runs drew, and their markers")
    parser.add_argument("--layout", required=True, help="GDS that the runs checked")
    parser.add_argument("--squares", required=True, help="CSV to write, one row per square of the die")
    parser.add_argument("--seeds", required=True, help="CSV to write, one row per run")
    parser.add_argument("--partial", action="store_true",
                        help="list squares never drawn without failing, for a layout whose change is judged square by "
                             "square elsewhere (scripts/drc_spare_windows.py --points)")
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each named seed_N")
    return parser.parse_args()


def square_name(square):
    return f"{square[0]}:{square[1]}"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Die:
    """The layout cut into the equal squares that the runs draw from."""

    def __init__(self, path):
        self.layout = db.Layout()
        self.layout.read(str(path))
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise Failure(f"{path}: {len(tops)} top cells, and one is needed")
        self.top = tops[0]
        self.outline = self.top.dbbox()
        self.columns = math.ceil(self.outline.width() / WINDOW_UM)
        self.lines = math.ceil(self.outline.height() / WINDOW_UM)
        self.squares = [(i, j) for i in range(self.columns) for j in range(self.lines)]
        self.own = {}

    def box(self, square):
        i, j = square
        width, height = self.outline.width() / self.columns, self.outline.height() / self.lines
        return db.DBox(self.outline.left + i * width, self.outline.bottom + j * height,
                       self.outline.left + (i + 1) * width, self.outline.bottom + (j + 1) * height)

    def index(self, layer):
        return self.layout.find_layer(layer, 0)

    def shapes(self, square, layer):
        """Every shape of the layout on the layer that touches the square, whole."""
        key = square, layer
        if key not in self.own:
            index = self.index(layer)
            region = db.Region()
            if index is not None:
                region.insert(self.top.begin_shapes_rec_touching(index, self.box(square).to_itype(self.layout.dbu)))
            self.own[key] = region
        return self.own[key]

    def contains(self, square, other, layers):
        return all((self.shapes(other, layer) - self.shapes(square, layer)).is_empty() for layer in layers)

    def holds(self, square, layers):
        area = self.box(square).to_itype(self.layout.dbu)
        return any(not self.top.begin_shapes_rec_touching(index, area).at_end()
                   for index in (self.index(layer) for layer in layers) if index is not None)


def deck_layers(folders):
    """The layers that the deck reads, and which of them hold vias, from the copy of the deck in each run."""
    layers, vias = set(), set()
    for deck in (folder / "drc" / "deck.drc" for folder in folders):
        if deck.is_file():
            for name, layer in re.findall(r"^\s*(\w+)\s*=\s*input\((\d+),\s*0\)", deck.read_text(), re.M):
                layers.add(int(layer))
                if re.fullmatch(r"v\d+", name):
                    vias.add(int(layer))
    if not layers:
        raise Failure("no run holds a deck with input layers (drc/deck.drc)")
    return sorted(vias) + sorted(layers - vias), vias


def read_report(folder, layout_hash):
    path = folder / "report.json"
    if not path.is_file():
        raise Failure(f"{folder}: no report.json")
    try:
        report = json.loads(path.read_text())
        check = report["checks"]["drc"]
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{path}: no drc check in the report")
    if check.get("status") not in ("pass", "fail"):
        raise Failure(f"{path}: the drc check did not run ({check.get('status')})")
    if layout_hash not in report.get("inputs", {}).values():
        raise Failure(f"{path}: the run did not read this layout")
    figures = {name: value.get("value") for name, value in check.get("figures", {}).items()}
    for name in ("drc_violations", "drc_stock_markers"):
        if not isinstance(figures.get(name), int):
            raise Failure(f"{path}: no figure {name}")
    judged = sorted(item["name"].split("/", 1)[1] for item in check.get("items", [])
                    if item.get("name", "").startswith("rule/") and item.get("status") != "pass")
    notes = check.get("notes", [])
    drawn = [NOTE.search(note) for note in notes]
    drawn = [(int(found.group(1)), int(found.group(2))) for found in drawn if found]
    return check, figures, judged, drawn[0] if drawn else None


def read_markers(folder):
    path = folder / "drc" / "violations.txt"
    if not path.is_file():
        raise Failure(f"{folder}: no drc/violations.txt")
    markers = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        found = MARKER.match(line.strip())
        if not found:
            raise Failure(f"{path}:{number}: cannot read '{line}'")
        markers.append((found.group(1), tuple(float(value) for value in found.groups()[1:])))
    return markers


def place(die, path, layers, vias):
    """The squares whose every shape the window holds: exactly one for a window of a square that holds anything."""
    window = db.Layout()
    window.read(str(path))
    if abs(window.dbu - die.layout.dbu) > 1e-12:
        raise Failure(f"{path}: database unit {window.dbu}, the layout's is {die.layout.dbu}")
    top = window.top_cell()
    regions = {}
    for layer in layers:
        index = window.find_layer(layer, 0)
        regions[layer] = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
    if all(region.is_empty() for region in regions.values()):
        raise Failure(f"{path}: no shape on the deck's layers")

    # Start from the squares under the window's vias, and widen to the die if none fits
    reach = db.Box()
    for layer in vias:
        reach += regions[layer].bbox()
    near = [square for square in die.occupied if die.box(square).to_itype(die.layout.dbu).touches(reach)]
    for candidates in (near, [square for square in die.occupied if square not in near]):
        fits = [square for square in candidates
                if all((die.shapes(square, layer) - regions[layer]).is_empty() for layer in layers)]
        if len(fits) > 1:
            # A square whose shapes all reach into its neighbour (power stripes, the notch's edge) fits the
            # neighbour's window too: keep the square whose shapes hold those of every other fit.
            fits = [square for square in fits if all(die.contains(square, other, layers) for other in fits)] or fits
        if fits:
            return fits
    return []


def read_run(die, folder, layers, vias, layout_hash):
    found = re.fullmatch(r"seed_(\d+)", folder.name)
    if not found:
        raise Failure(f"{folder}: not named seed_N")
    check, figures, judged, drawn = read_report(folder, layout_hash)
    if not (folder / "drc" / "deck.drc").is_file():
        raise Failure(f"{folder}: no drc/deck.drc")
    markers = read_markers(folder)
    files = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem) or -1))
    if not files:
        raise Failure(f"{folder}: no window*.gds in drc/")
    expected = drawn[0] if drawn else len(die.squares)
    if drawn and drawn[1] != len(die.squares):
        raise Failure(f"{folder}: the run counts {drawn[1]} windows on the die, the layout gives {len(die.squares)}")
    if len(files) != expected:
        raise Failure(f"{folder}: {len(files)} window files for {expected} windows drawn")

    # Markers of the rules that the report judges, and the stock ones
    judged_count = sum(rule in judged for rule, _ in markers)
    if judged_count != figures["drc_violations"] or len(markers) - judged_count != figures["drc_stock_markers"]:
        raise Failure(f"{folder}: violations.txt holds {judged_count} judged and {len(markers) - judged_count} stock markers, "
                      f"the report {figures['drc_violations']} and {figures['drc_stock_markers']}")

    run = {"seed": int(found.group(1)), "folder": folder, "status": check["status"], "seconds": check.get("seconds"),
           "judged_rules": judged, "judged": judged_count, "stock": len(markers) - judged_count,
           "markers": markers, "squares": [], "unplaced": [], "ambiguous": []}
    for path in files:
        fits = place(die, path, layers, vias)
        if len(fits) == 1:
            run["squares"].append(fits[0])
        elif fits:
            run["ambiguous"].append((path.name, fits))
        else:
            run["unplaced"].append(path.name)
    return run


def main():
    arguments = parse_arguments()
    problems = []
    folders = [Path(folder) for folder in arguments.runs]
    layout_path = Path(arguments.layout)
    if not layout_path.is_file():
        print(f"drc_windows: FAIL no layout {layout_path}")
        return 1

    # Read the layout and the deck's layers
    print(f"drc_windows: reading {layout_path}", flush=True)
    try:
        die = Die(layout_path)
        layers, vias = deck_layers(folders)
    except Failure as failure:
        print(f"drc_windows: FAIL {failure}")
        return 1
    layout_hash = sha256(layout_path)
    die.occupied = [square for square in die.squares if die.holds(square, layers)]
    empty = [square for square in die.squares if square not in die.occupied]
    print(f"drc_windows: {die.columns} x {die.lines} squares of {die.outline.width() / die.columns:.3f} x "
          f"{die.outline.height() / die.lines:.3f} um, {len(empty)} of them with no shape on the deck's layers", flush=True)

    # Place the windows of each run
    runs = []
    for folder in folders:
        try:
            run = read_run(die, folder, layers, vias, layout_hash)
        except Failure as failure:
            problems.append(str(failure))
            print(f"drc_windows: {failure}", flush=True)
            continue
        runs.append(run)
        print(f"drc_windows: seed {run['seed']}: {len(run['squares'])} windows placed, {len(run['unplaced'])} in empty squares, "
              f"{run['judged']} judged and {run['stock']} stock markers", flush=True)
        for name, fits in run["ambiguous"]:
            problems.append(f"seed {run['seed']}: {name} fits squares {' '.join(map(square_name, fits))}")
        if run["unplaced"] and not empty:
            problems.append(f"seed {run['seed']}: {', '.join(run['unplaced'])} fit no square")
        for rule in run["judged_rules"]:
            places = [" ".join(map(str, box)) for name, box in run["markers"] if name == rule]
            problems.append(f"seed {run['seed']}: rule {rule}, {len(places)} markers, at {'; '.join(places[:5])}"
                            + (" and more" if len(places) > 5 else ""))

    # Collect the seeds and the markers of each square
    seeds_of = {square: [] for square in die.squares}
    markers_of = {square: {} for square in die.squares}
    for run in runs:
        boxes = [(square, die.box(square)) for square in run["squares"]]
        for square in run["squares"]:
            seeds_of[square].append(run["seed"])
        for rule, box in run["markers"]:
            marker = db.DBox(*box)
            for square, area in boxes:
                if marker.touches(area):
                    markers_of[square][rule, box] = rule in run["judged_rules"]
    undrawn = [square for square in die.occupied if not seeds_of[square]]

    # Write the tables
    title = (f"# Generated by scripts/drc_windows.py from the drc runs of {layout_path} in {folders[0].parent}, "
             f"seeds {' '.join(str(run['seed']) for run in runs)}; do not edit")
    with open(arguments.squares, "w", newline="") as stream:
        stream.write(title + "\n")
        table = csv.writer(stream, lineterminator="\n")
        table.writerow(["column", "row", "x0_um", "y0_um", "x1_um", "y1_um", "state", "seeds", "judged_markers", "stock_markers"])
        for square in die.squares:
            box = die.box(square)
            state = "empty" if square in empty else "drawn" if seeds_of[square] else "undrawn"
            judged = sum(markers_of[square].values())
            table.writerow([*square, f"{box.left:.3f}", f"{box.bottom:.3f}", f"{box.right:.3f}", f"{box.top:.3f}", state,
                            " ".join(map(str, seeds_of[square])), judged, len(markers_of[square]) - judged])
    with open(arguments.seeds, "w", newline="") as stream:
        stream.write(title + "\n")
        table = csv.writer(stream, lineterminator="\n")
        table.writerow(["seed", "drc", "drc_seconds", "windows", "placed", "in_empty_squares", "first_drawn", "judged_markers",
                        "stock_markers", "judged_rules", "squares"])
        seen = set()
        for run in runs:
            first = [square for square in run["squares"] if square not in seen]
            seen.update(run["squares"])
            table.writerow([run["seed"], run["status"], run["seconds"], len(run["squares"]) + len(run["unplaced"]) + len(run["ambiguous"]),
                            len(run["squares"]), len(run["unplaced"]), len(first), run["judged"], run["stock"],
                            " ".join(run["judged_rules"]), " ".join(map(square_name, sorted(run["squares"])))])

    # Report the coverage
    drawn = len(die.occupied) - len(undrawn)
    print(f"drc_windows: {drawn} of the {len(die.occupied)} squares that hold shapes drawn by {len(runs)} runs")
    print(f"drc_windows: {len(empty)} squares hold no shape on the deck's layers, and their cuts cannot be told apart "
          f"({sum(len(run['unplaced']) for run in runs)} such windows drawn): {' '.join(map(square_name, empty)) or 'none'}")
    if undrawn and arguments.partial:
        print(f"drc_windows: {len(undrawn)} squares never drawn, not judged here (--partial): "
              f"{' '.join(map(square_name, undrawn))}")
    elif undrawn:
        problems.append(f"{len(undrawn)} squares never drawn: {' '.join(map(square_name, undrawn))}")
    if not runs:
        problems.append("no run could be read")
    for problem in problems:
        print(f"drc_windows: FAIL {problem}")
    print(f"drc_windows: {'FAIL' if problems else 'PASS'} (tables in {arguments.squares} and {arguments.seeds})")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
