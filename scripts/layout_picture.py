import os
import sys

import klayout.db as db
import klayout.lay as lay

# usage: layout_picture.py DEF PNG [WIDTH] [wires]
def_file = sys.argv[1]
png_file = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
wires_only = len(sys.argv) > 4 and sys.argv[4] == "wires"

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for flavour in ("L", "R", "SL"):
    lef_files.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
for macro in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46", "fakeram_256x64"):
    lef_files.append(os.path.join(platform, "lef", f"{macro}.lef"))

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = lef_files
config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# a routed block shows its signal layers and the macro outlines, since filler hides the rest
if wires_only:
    shown = {"M2", "M3", "M4", "M5", "M6", "M7", "M4.OBS"}
    layout = view.active_cellview().layout()
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        info = layout.get_info(properties.layer_index())
        properties.visible = info.name in shown
        view.set_layer_properties(layer, properties)
        layer.next()

# height follows the outline
box = view.active_cellview().layout().top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png_file, width, height)
