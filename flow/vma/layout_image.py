# -----------------------------------------------------------------------------
# layout_image.py : placement or routing picture of a vma DEF
# -----------------------------------------------------------------------------

import os

import pya

platform_lef = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef/"
sram_lef = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"

# Cells from their LEF views, without labels. A routed picture adds the
# signal wiring and the power grid.
routed = os.environ.get("VMA_IMAGE_ROUTED", "0") == "1"
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform_lef + "sg13g2_tech.lef", platform_lef + "sg13g2_stdcell.lef", sram_lef]
config.macro_resolution_mode = 1
config.produce_special_routing = routed
config.produce_routing = routed
config.produce_labels = False
config.produce_lef_labels = False
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(os.environ["VMA_IMAGE_DEF"], options, True)
view.max_hier()

# Standard cells show by their Metal1, SRAMs by their Metal4 supply stripes
colors = {
    "Metal1 ": 0x3a78c8,
    "Metal1.PIN ": 0x3a78c8,
    "Metal2.PIN ": 0xd04030,
    "Metal3.PIN ": 0xd04030,
    "Metal4.PIN ": 0xd04030,
}
if routed:
    colors.update({
        "Metal2 ": 0x60a060,
        "Metal3 ": 0xc8a030,
        "Metal4 ": 0xa050b0,
        "Metal5 ": 0x40a0a0,
        "TopMetal1 ": 0x808080,
    })
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current().dup()
    color = [value for key, value in colors.items() if props.source.startswith(key)]
    props.visible = bool(color)
    if color:
        props.fill_color = color[0]
        props.frame_color = color[0]
        props.dither_pattern = 0
    view.set_layer_properties(layer, props)
    layer.next()

view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(os.environ["VMA_IMAGE_PNG"], 1500, 1012)
