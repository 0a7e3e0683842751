# One M3 wire shifted

import sys

import klayout.db as db

# M3 is 30/0 in the kit's map, and its wires run north-south.
LAYER = (30, 0)
SHIFT_UM = 0.2
MIN_LENGTH_UM = 2.0
VIA_PREFIX = "VIA_"

good_gds, bad_gds, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(good_gds)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"wire_moved: no cell {top_name} in {good_gds}")
print(f"wire_moved: read {good_gds}", flush=True)
layer = layout.layer(*LAYER)


# Copy the layer's routing as the comparison takes it: the top's own shapes and the vias, without the placed cells
# A region made from an iterator reads the layout late, so its polygons are copied out at once.
def routing():
    cells = [index for index in top.called_cells() if not layout.cell(index).name.startswith(VIA_PREFIX)]
    iterator = top.begin_shapes_rec(layer)
    iterator.unselect_cells(cells)
    return db.Region(list(db.Region(iterator).each()))


# Pick the long wire nearest the middle of the die
centre = top.bbox().center()
length = round(MIN_LENGTH_UM / layout.dbu)
chosen = None
for shape in top.shapes(layer).each():
    box = shape.bbox()
    if box.height() < length:
        continue
    distance = box.center().distance(centre)
    if chosen is None or distance < chosen[0]:
        chosen = (distance, shape)
if chosen is None:
    sys.exit("wire_moved: no M3 wire of the top cell to move")

# Shift it east
before = routing()
shape = chosen[1]
box = shape.bbox()
shift = round(SHIFT_UM / layout.dbu)
shape.transform(db.Trans(shift, 0))
after = routing()
area = (before ^ after).area() * layout.dbu * layout.dbu
print(f"wire_moved: shifted a {box.width() * layout.dbu:.3f} x {box.height() * layout.dbu:.3f} um wire on "
      f"{LAYER[0]}/{LAYER[1]} at {box.left * layout.dbu:.3f},{box.bottom * layout.dbu:.3f} by {SHIFT_UM:.3f} um east, "
      f"xor {area:.4f} um2", flush=True)

layout.write(bad_gds)
print(f"wire_moved: wrote {bad_gds}")
