# One shape added on M7

import sys

import klayout.db as db

# M7 is 70/0 in the kit's map.
LAYER = (70, 0)
WIDTH_UM = 2.0
HEIGHT_UM = 0.08

good_gds, bad_gds, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(good_gds)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"m7_shape_added: no cell {top_name} in {good_gds}")
print(f"m7_shape_added: read {good_gds}", flush=True)

# Find a place near the middle of the die where no M7 lies, so that the whole box shows in the XOR
layer = layout.layer(*LAYER)
metal = db.Region(top.begin_shapes_rec(layer))
outline = top.bbox()
width = round(WIDTH_UM / layout.dbu)
height = round(HEIGHT_UM / layout.dbu)
step = round(1.0 / layout.dbu)
box = None
for offset in range(0, outline.height() // 2, step):
    x = outline.center().x - width // 2
    y = outline.center().y + offset
    candidate = db.Box(x, y, x + width, y + height)
    if metal.interacting(db.Region(candidate)).is_empty():
        box = candidate
        break
if box is None:
    sys.exit("m7_shape_added: no free place for the box")

top.shapes(layer).insert(box)
area = box.area() * layout.dbu * layout.dbu
print(f"m7_shape_added: added a {WIDTH_UM:.3f} x {HEIGHT_UM:.3f} um box on {LAYER[0]}/{LAYER[1]} at "
      f"{box.left * layout.dbu:.3f},{box.bottom * layout.dbu:.3f}, area {area:.4f} um2", flush=True)

layout.write(bad_gds)
print(f"m7_shape_added: wrote {bad_gds}")
