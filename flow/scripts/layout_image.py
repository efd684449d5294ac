import os
import pya

def_file = os.environ["DEF_FILE"]
image = os.environ["IMAGE"]
lefs = os.environ["LEF_FILES"].split()

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

palette = {"OUTLINE": "#606060", "M4": "#d0d0e8", "M5": "#4060c0", "M6": "#c04040",
           "M7": "#40a040", "M8": "#a040a0", "M9": "#c09020"}
shown = {name: palette[name] for name in os.environ.get("LAYERS", "OUTLINE M4").split()}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    name = props.source_name if props.source_name else props.name
    base = name.split(".")[0].split(" ")[0]
    if base in shown:
        props.fill_color = int(shown[base][1:], 16)
        props.frame_color = props.fill_color
        props.dither_pattern = 1 if base == "OUTLINE" else 0
        props.width = 1
        props.visible = True
    else:
        props.visible = False
    view.set_layer_properties(layer, props)
    layer.next()

view.zoom_fit()
view.save_image(image, int(os.environ.get("WIDTH", "1000")), int(os.environ.get("HEIGHT", "1400")))
