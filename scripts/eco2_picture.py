#!/usr/bin/env python3
# Picture of an ECO 2 layout: the die, its macros, every spare (used ones marked) and the routes of the changed nets
# by layer, drawn from the final DEF with the KLayout module

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

HALF_WIDTH = {"M1": 9, "M2": 9, "M3": 9, "M4": 12, "M5": 12, "M6": 16, "M7": 16}
STYLE = {
    "die": (0, "#202020", "#ffffff"),
    "macro": (1, "#707070", "#d8d8d8"),
    "spare": (2, "#9090c0", "#9090c0"),
    "used": (3, "#d00000", "#d00000"),
    "M2": (10, "#1f77b4", "#1f77b4"),
    "M3": (11, "#2ca02c", "#2ca02c"),
    "M4": (12, "#ff7f0e", "#ff7f0e"),
    "M5": (13, "#9467bd", "#9467bd"),
    "M6": (14, "#8c564b", "#8c564b"),
    "M7": (15, "#e377c2", "#e377c2"),
}


def macro_sizes(lef_paths):
    """Size of every LEF macro, and the names of those of class BLOCK"""
    sizes = {}
    blocks = set()
    for path in lef_paths:
        name = None
        for line in open(path):
            match = re.match(r"^MACRO (\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
            if name and re.match(r"^\s*CLASS BLOCK", line):
                blocks.add(name)
    return sizes, blocks


def main():
    parser = argparse.ArgumentParser(description="Picture of an ECO 2 layout")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--mapping", required=True, help="the spares that the change used")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the cells and macros")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    names = {line.strip() for line in open(arguments.nets) if line.strip()}
    used = {line.split("\t")[2] for line in open(arguments.mapping) if line.strip() and not line.startswith("#")}
    sizes, blocks = macro_sizes(arguments.lef)
    text = open(arguments.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco2")
    index = {key: layout.layer(number, 0) for key, (number, _, _) in STYLE.items()}
    top.shapes(index["die"]).insert(db.Box(die[0], die[1], die[2], die[3]))

    # Macros and spares from the components
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    spares = 0
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        name, master, x, y, orient = match.groups()
        x, y = int(x), int(y)
        if master in blocks:
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            top.shapes(index["macro"]).insert(db.Box(x, y, x + int(w * units), y + int(h * units)))
        elif name.startswith("spare") and "TIE" not in master and not master.startswith("FILLER"):
            w, h = sizes.get(master, (0.5, 0.27))
            box = db.Box(x, y, x + int(w * units), y + int(h * units)).enlarged(150, 150)
            top.shapes(index["used" if name in used else "spare"]).insert(box)
            spares += 1

    # Routes of the changed nets
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    drawn = 0
    for entry in re.split(r"\n(?=    - )", nets)[1:]:
        name = entry.split()[1].replace("\\", "")
        if name not in names:
            continue
        for statement in re.split(r"\s+(?:\+ ROUTED|NEW)\s+", " ".join(entry.split())):
            tokens = re.findall(r"\( [^)]* \)|\S+", statement)
            if not tokens or tokens[0] not in HALF_WIDTH or tokens[0] not in index:
                continue
            points = []
            for token in tokens[1:]:
                if not token.startswith("("):
                    break
                values = token.strip("()").split()
                previous = points[-1] if points else (None, None)
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                points.append((x, y))
            if len(points) != 2:
                continue
            (x0, y0), (x1, y1) = points
            half = HALF_WIDTH[tokens[0]] * 3
            box = db.Box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            top.shapes(index[tokens[0]]).insert(box)
            drawn += 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    for key, (number, frame, fill) in STYLE.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.frame_color = int(frame[1:], 16)
        properties.fill_color = int(fill[1:], 16)
        properties.dither_pattern = 1 if key == "die" else 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.png, arguments.width, height)
    print(f"eco2_picture: {spares} spares ({len(used)} used), {drawn} route segments of {len(names)} changed nets, "
          f"written to {arguments.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
