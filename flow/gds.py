# Streams a level's DEF to GDS with the kit's layer map. Cells stay instances and take their
# layout from the given GDS files; the cells named by --empty may stay without one.
import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--empty", nargs="*", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The reader takes LEF paths from the DEF's folder, so they are made absolute; a LEF that is not
# found costs the vias, with only a warning
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lefs]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
print(f"{args.def_file}: top cell {top.name}, {len(list(top.each_inst()))} instances")

# Each GDS fills the cells that the DEF left as ghosts. A cell that an earlier file filled keeps
# that layout (the engine's GDS brings the kit's cells again); what else a file brings is dropped
# below.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.gds:
    layout.read(path, merge)
    print(f"{path}: read")

empty = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
missing = [name for name in empty if name not in args.empty]
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
for name in empty:
    layout.cell(name).ghost_cell = False
    print(f"{name}: no layout in the kit, kept as an empty cell")

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

if len(layout.top_cells()) != 1:
    sys.exit("more than one top cell after the merge")
layout.write(args.out)
print(f"{args.out}: {layout.cells()} cells")
