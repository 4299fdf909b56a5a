# GDS of a level: its DEF streamed through the platform's layer map, with each
# cell taken from the kit's own layout. Run by klayout -zz -r, with
# -rd def_file=DEF -rd gds_file=OUT, and for a level that places macros
# -rd macro_lefs="LEF ..." -rd macro_gds="GDS ..." -rd black_boxes="PATTERN ...".

import fnmatch
import glob
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# The technology file names its LEF relative to the flow's folder, so every
# LEF is given here by its full path, macros' too. A cell with a FOREIGN name stays empty
# until its own layout is read.
macro_lefs = globals().get("macro_lefs", "").split()
macro_gds = globals().get("macro_gds", "").split()
black_boxes = globals().get("black_boxes", "").split()
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + macro_lefs
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
used = {layout.cell(index).name for index in top.each_child_cell()}

# Cell layouts: reading a library into the layout fills the empty cells of the
# same name, and brings the library's other cells as tops of their own.
for library in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(library)

# A hardened level's GDS holds the kit's cells again, which must not be added
# a second time to the cells that are already filled, so only its empty
# cells are taken from it.
macro_options = pya.LoadLayoutOptions()
macro_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds in macro_gds:
    layout.read(gds, macro_options)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# The kit's SRAM macros have no layout and stay black boxes.
empty = sorted(name for name in used if layout.cell(name).is_empty()
               and not any(fnmatch.fnmatch(name, pattern) for pattern in black_boxes))
if empty:
    print("merge_gds: no layout for " + " ".join(empty))
    sys.exit(1)

# Without timestamps the same DEF always streams to the same bytes, so a
# sign-off run's record of the GDS holds until the layout changes.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print("merge_gds: %s with %d cells from %s" % (gds_file, len(used), def_file))
