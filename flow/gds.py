# Routed DEF to GDS, with the kit's cell layouts as instances
#
# Run as: klayout -zz -r flow/gds.py -rd def_file=DEF -rd out=GDS -rd platform=DIR

import glob
import os
import re
import sys

import klayout.db as kdb

# The kit has no layout for the register file, so its instances stay empty cells
# that the chip's merge fills.
EMPTY_ALLOWED = re.compile(r"^fakeregfile_")

technology = kdb.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef")]
lefdef.read_lef_with_def = False

layout = kdb.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell layouts over the LEF abstracts
masters = {layout.cell(index).name for index in top.each_child_cell()}
drawn = set()
cell_options = kdb.LoadLayoutOptions()
cell_options.cell_conflict_resolution = kdb.LoadLayoutOptions.OverwriteCell
for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    library = kdb.Layout()
    library.read(gds)
    drawn |= {cell.name for cell in library.each_cell()}
    layout.read(gds, cell_options)

missing = sorted(name for name in masters
                 if name not in drawn and not name.startswith("VIA") and not re.match(r"^via\d", name, re.I))
empty = [name for name in missing if EMPTY_ALLOWED.match(name)]
unknown = [name for name in missing if not EMPTY_ALLOWED.match(name)]
for name in empty:
    layout.cell(name).clear()
    print(f"empty cell: {name}")
if unknown:
    print("no layout for: " + " ".join(unknown))
    sys.exit(1)

# Only the design's own tree is written, without other top cells of the libraries.
top.write(out)
print(f"{out}: top cell {top.name}, {len(masters)} masters, {len(empty)} empty")
