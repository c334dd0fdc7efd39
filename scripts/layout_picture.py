# Renders a placed or routed DEF to a small PNG with KLayout.
# klayout -zz -r scripts/layout_picture.py -rd def=build/flow/4_place.def -rd png=runs/layout.png
import os
import pya

def_path = globals()["def"]
png_path = globals()["png"]
width = int(globals().get("width", "800"))
hidden = globals().get("hide", "").split(",")     # layers left out, e.g. Metal2,Metal3

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

# LEF VIEWS
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram_lef, "RM_IHPSG13_1P_256x48_c2_bm_bist.lef"),
    os.path.join(sram_lef, "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
]
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# LAYER COLOURS
colours = {"Metal1": 0x4060ff, "Metal2": 0xe04040, "Metal3": 0x40b040, "Metal4": 0xc0a000,
           "Metal5": 0xa040c0, "TopMetal1": 0x606060}
layout = view.cellview(0).layout()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    info = layout.get_info(properties.layer_index())
    name = info.name or ""
    base = name.split(".")[0]
    properties.visible = base in colours and base not in hidden
    if base in colours:
        properties.fill_color = colours[base]
        properties.frame_color = colours[base]
        properties.dither_pattern = 2 if base in ("Metal5", "TopMetal1") else 3
    view.set_layer_properties(iterator, properties)
    iterator.next()

# MARKED AREAS
# Boxes in microns, one "left bottom right top" a line, drawn as thick
# black frames over the layers (the spare clusters, say).
marks = globals().get("marks", "")
if marks:
    marker = layout.layer(pya.LayerInfo(1000, 0, "marks"))
    with open(marks) as handle:
        for line in handle:
            left, bottom, right, top = (float(value) for value in line.split())
            layout.top_cell().shapes(marker).insert(pya.DBox(left, bottom, right, top).enlarged(6, 6))
    properties = pya.LayerPropertiesNode()
    properties.source = "1000/0@1"
    properties.frame_color = 0x000000
    properties.fill_color = 0x000000
    properties.dither_pattern = 1
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)

box = layout.top_cell().dbbox()
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(png_path, width, height)
