# Layout picture from a DEF

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_via_geometry = False
config.produce_lef_pins = False
config.produce_obstructions = True
config.obstructions_suffix = ".OBS"

# Load the design and show macros, cells and the TopMetal1 straps
view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
colors = {"OUTLINE": 0x3060c0, "Metal1.OBS": 0x909090, "TopMetal1": 0x20a040}

# Add the signal layers of a routed design
routed_view = globals().get("routed") == "1"
if routed_view:
    colors = {"Metal2.OBS": 0xd0d0d0, "Metal2": 0x4080ff, "Metal3": 0x40c040, "Metal4": 0xe08020, "Metal5": 0xc040c0}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    name = node.source.split("@")[0].split(" ")[0]
    match = [key for key in colors if (name == key if routed_view else name.startswith(key))]
    if match:
        node.fill_color = colors[match[0]]
        node.frame_color = colors[match[0]]
        node.dither_pattern = 0 if match[0].endswith(".OBS") else 1
        node.visible = True
    else:
        node.visible = False
    view.set_layer_properties(layer, node)
    layer.next()
view.zoom_fit()
view.save_image(out, 900, 600)
print("picture: wrote " + out)
