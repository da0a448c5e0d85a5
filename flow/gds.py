# Streams a level's DEF to GDS with the kit's layer map. Cells stay instances and take their
# layout from the given GDS files; the cells named by --empty may stay without one.
import argparse
import datetime
import os
import struct
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--empty", nargs="*", default=[])
parser.add_argument("--out", required=True)
parser.add_argument("--time", required=True, help="time written into the library and structure records, YYYY-MM-DDTHH:MM:SS")
args = parser.parse_args()
stamp = datetime.datetime.strptime(args.time, "%Y-%m-%dT%H:%M:%S")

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
# The writer stamps the library and each structure with the time of writing, which would make the
# digest change from one build to the next. They are written as zero and then set to the fixed
# time, so that the digest follows the layout alone.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(args.out + ".new", save)


def set_times(path, when):
    """Sets the modification and access times of every BGNLIB and BGNSTR record; returns their count."""
    fields = struct.pack(">6h", when.year, when.month, when.day, when.hour, when.minute, when.second) * 2
    with open(path, "r+b") as file:
        data = bytearray(file.read())
        offset, count, ended = 0, 0, False
        while offset + 4 <= len(data):
            length, kind = struct.unpack_from(">HB", data, offset)
            if length < 4:
                sys.exit(f"{path}: record of length {length} at byte {offset}")
            if kind in (0x01, 0x05):  # BGNLIB, BGNSTR
                if length != 28:
                    sys.exit(f"{path}: time record of length {length} at byte {offset}")
                data[offset + 4:offset + 28] = fields
                count += 1
            offset += length
            if kind == 0x04:  # ENDLIB
                ended = True
                break
        if not ended:
            sys.exit(f"{path}: no ENDLIB record")
        file.seek(0)
        file.write(data)
    return count


records = set_times(args.out + ".new", stamp)
os.replace(args.out + ".new", args.out)
print(f"{args.out}: {layout.cells()} cells, {records} time records set to {stamp.isoformat()}")
