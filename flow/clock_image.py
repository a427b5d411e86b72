# Picture of the clock cells of the routed block, from the list that flow/clock_image.tcl writes
# Usage: $PYTHON_EXE flow/clock_image.py CELLS.csv IMAGE.png

import csv
import sys

import klayout.db as db
import klayout.lay as lay

cells_path, image_path = sys.argv[1:]

# Each kind on a layer of its own, drawn a little larger than the cell so that it shows
layers = {"die": (1, 0x000000), "macro": (2, 0x909090), "tree": (3, 0xd00000),
          "gate": (4, 0x0060ff), "leaf": (5, 0x00a000), "delay": (6, 0xff9000)}
grow = {"die": 0, "macro": 0, "tree": 1200, "gate": 500, "leaf": 500, "delay": 300}

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("clock")
indexes = {kind: layout.layer(number, 0) for kind, (number, _) in layers.items()}
count = 0
with open(cells_path) as source:
    for row in csv.DictReader(source):
        kind = row["kind"]
        if kind not in layers:
            sys.exit(f"unknown kind {kind} in {cells_path}")
        x, y, width, height = (int(row[key]) for key in ("x", "y", "width", "height"))
        box = db.Box(x, y, x + width, y + height).enlarged(grow[kind], grow[kind])
        top.shapes(indexes[kind]).insert(box)
        count += 1
if count < 2:
    sys.exit(f"no clock cells in {cells_path}")

view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for kind, (number, colour) in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if kind in ("die", "macro") else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.zoom_fit()
view.save_image(image_path, 900, 700)
