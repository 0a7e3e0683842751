# Standard cell moved by one site

import sys

import klayout.db as db

# The kit's placement site (asap7sc7p5t) is 0.054 um wide.
SITE_UM = 0.054
NAME_PROPERTY = 1

good_gds, bad_gds, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(good_gds)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"cell_moved: no cell {top_name} in {good_gds}")
print(f"cell_moved: read {good_gds}", flush=True)

# Pick the logic cell with the lowest instance name, leaving out vias, fill and taps
cell_names = {index: layout.cell(index).name for index in top.called_cells()}
skipped = ("VIA_", "FILLER", "TAPCELL", "DECAP")
chosen = None
for instance in top.each_inst():
    name = instance.property(NAME_PROPERTY)
    if name is None or cell_names[instance.cell_index].startswith(skipped):
        continue
    if chosen is None or name < chosen[0]:
        chosen = (name, instance)
if chosen is None:
    sys.exit("cell_moved: no named logic cell to move")

# Shift it east by one site
name, instance = chosen
before = instance.trans
site = round(SITE_UM / layout.dbu)
instance.trans = db.Trans(before.rot, before.is_mirror(), before.disp.x + site, before.disp.y)
print(f"cell_moved: moved {name} ({cell_names[instance.cell_index]}) by one site, from "
      f"{before.disp.x * layout.dbu:.3f},{before.disp.y * layout.dbu:.3f} to "
      f"{instance.trans.disp.x * layout.dbu:.3f},{instance.trans.disp.y * layout.dbu:.3f}", flush=True)

layout.write(bad_gds)
print(f"cell_moved: wrote {bad_gds}")
