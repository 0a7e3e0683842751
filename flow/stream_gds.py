# GDS merge

import glob
import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN"]
def_file = os.environ["STREAM_DEF"]
gds_file = os.environ["STREAM_GDS"]
macros = os.environ["MACROS"].split()

# Read the DEF with the platform's layer map and every LEF given by its full path
# The technology file names its LEF relative to the DEF's folder, where it is not, and the vias would be lost.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(platform, "lef", macro + ".lef") for macro in macros]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print("stream: read %s" % def_file)

# Empty the cells' abstracts, keeping the vias, and fill them from the cell libraries
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
cell_libraries = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
for library in cell_libraries:
    layout.read(library)
    print("stream: merged %s" % os.path.basename(library))

# Copy the design alone into the output
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# Allow the macros, which the kit ships without a layout, to stay empty
allowed_empty = re.compile("fake.*")
empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != design]
missing = [name for name in empty if not allowed_empty.match(name)]
print("stream: %d empty cells left as abstracts: %s" % (len(empty) - len(missing), " ".join(sorted(set(empty) - set(missing)))))
if missing:
    print("stream: FAIL, no layout for %s" % " ".join(missing))
    sys.exit(1)

merged.write(gds_file)
print("stream: wrote %s" % gds_file)
