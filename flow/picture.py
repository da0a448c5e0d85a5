# Draws a level's GDS to a PNG with the kit's layer colours
import argparse

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--properties", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()

view = lay.LayoutView()
view.load_layout(args.gds, False)
view.load_layer_props(args.properties)
view.max_hier()
box = view.active_cellview().layout().top_cell().dbbox().enlarged(2.0, 2.0)
height = max(1, round(args.width * box.height() / box.width()))
view.resize(args.width, height)
view.zoom_box(box)
view.save_image(args.out, args.width, height)
print(f"{args.out}: {args.width} x {height}")
