import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
# python flow/image.py DEF PNG [routed] [width=PIXELS]
def_file, png_file = sys.argv[1:3]
words = sys.argv[3:]
routed = "routed" in words
image_width = int(next((word[6:] for word in words if word.startswith("width=")), 2400))
macro = "fakeregfile_32x46"

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/{macro}.lef",
]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE (201/0)"
config.produce_pins = True
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_via_geometry = False
config.produce_routing = routed
config.produce_special_routing = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()
top = layout.top_cell()

# cell bodies from the LEF sizes, macros on a layer of their own
sizes = {}
for lef in config.lef_files:
    text = open(lef).read()
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
        sizes[name] = db.DBox(0, 0, float(width), float(height))
cells = layout.layer(200, 1)
macros = layout.layer(202, 0)
for instance in top.each_inst():
    name = instance.cell.name
    if name in sizes:
        body = sizes[name].transformed(instance.dcplx_trans)
        top.shapes(macros if name == macro else cells).insert(body)

# die
die = layout.layer(203, 0)
top.shapes(die).insert(top.bbox())

styles = [
    ((203, 0), 0x000000, 0x000000, 1, 2),
    ((200, 1), 0xc8c8c8, 0xb0b0b0, 0, 0),
    ((201, 0), 0xff4040, 0xe00000, 9, 1),
    ((202, 0), 0x3050c0, 0x203080, 0, 2),
]
view.clear_layers()
for (number, datatype), fill, frame, pattern, width in styles:
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
for pins in ("M4.PIN", "M5.PIN"):
    for info in layout.layer_infos():
        if info.name == pins:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = 0xe000e0
            properties.frame_color = 0xe000e0
            properties.dither_pattern = 0
            properties.width = 2
            view.insert_layer(view.end_layers(), properties)

# signal wires, above the cells (later entries are drawn on top)
wire_colors = {"M2": 0x40a040, "M3": 0xd08020, "M4": 0x2080d0, "M5": 0xc03030, "M6": 0x8040c0, "M7": 0x20a0a0}
if routed:
    for name, color in wire_colors.items():
        for info in layout.layer_infos():
            if info.name in (name, f"{name}.NET"):
                properties = lay.LayerPropertiesNode()
                properties.source = f"{info.layer}/{info.datatype}@1"
                properties.fill_color = color
                properties.frame_color = color
                properties.dither_pattern = 0
                properties.width = 1
                view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.zoom_fit()
box = top.dbbox()
image_height = int(image_width * box.height() / box.width()) + 40
view.save_image(png_file, image_width, image_height)
