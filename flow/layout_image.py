# Small picture of a placed DEF: cell and macro outlines and placement blockages
# Usage: $PYTHON_EXE flow/layout_image.py [--routed] DESIGN.def IMAGE.png LEF...

import sys

import klayout.db as db
import klayout.lay as lay

arguments = sys.argv[1:]
routed = "--routed" in arguments
if routed:
    arguments.remove("--routed")
def_path, image_path, *lef_paths = arguments

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_paths
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (100/0)"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK (101/0)"
config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.clear_layers()

layout = view.active_cellview().layout()
colours = {
    "OUTLINE": (0x4a6fa5, 1),
    "PLACEMENT_BLK": (0xc04040, 2),
}

# Signal layers of a routed DEF, faint, under the outlines
if routed:
    colours.update({
        "M2": (0x9ecae1, 1),
        "M3": (0xa1d99b, 1),
        "M4": (0xfdae6b, 1),
        "M5": (0xbcbddc, 1),
        "M6": (0xfc9272, 1),
        "M7": (0xd9d9d9, 1),
    })
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name.split(".")[0] if info.name else ""
    if name not in colours or "PIN" in info.name:
        continue
    colour, dither = colours[name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(image_path, 1300, 1000)
