# Windows that draws of sign-off's drc check covered, from the window GDS files that each draw
# writes, so that draws can be compared. A window is known by the extent of each of its layers,
# which two windows of one layout never share; it stops on a folder without windows, an empty
# window, or a draw that holds one window twice.
import argparse
import pathlib
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--draw", nargs="+", required=True, help="drc folders of sign-off runs, one a draw")
parser.add_argument("--windows", type=int, required=True, help="windows over the die, as sign-off's note gives")
args = parser.parse_args()


def signatures(folder):
    files = sorted(pathlib.Path(folder).glob("window*.gds"))
    if not files:
        sys.exit(f"{folder}: no window GDS files")
    found = set()
    for path in files:
        layout = db.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        key = []
        for index in layout.layer_indexes():
            box = top.bbox_per_layer(index)
            if not box.empty():
                info = layout.get_info(index)
                key.append((info.layer, info.datatype, box.left, box.bottom, box.right, box.top))
        if not key:
            sys.exit(f"{path}: an empty window")
        key = tuple(sorted(key))
        if key in found:
            sys.exit(f"{path}: the same window twice in one draw")
        found.add(key)
    return found


union = set()
for folder in args.draw:
    windows = signatures(folder)
    new = windows - union
    union |= windows
    print(f"{folder}: {len(windows)} windows, {len(new)} not in the draws before it; "
          f"{len(union)} of {args.windows} covered so far ({100.0 * len(union) / args.windows:.1f}%)")
