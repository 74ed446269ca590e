# Placement picture by unit: klayout -b -r scripts/layout_picture.py -rd def=X.def -rd out=X.png
import os
import re

import pya

kit = os.environ["PDK_ROOT"] + "/sky130A/libs.ref"
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    kit + "/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef",
    kit + "/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef",
    kit + "/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef",
]
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.instance_property_name = "name"
source = pya.Layout()
source.read(str(globals()["def"]), options)
top = source.top_cell()

# Cell sizes from the LEF files, since the cells carry no shapes here
sizes = {}
for path in lefdef.lef_files:
    with open(path) as lef:
        for found in re.finditer(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.M | re.S):
            sizes[found.group(1)] = (float(found.group(2)), float(found.group(3)))

# Unit of an instance from the first level of its name
colors = [
    ("u_converter", 0xe08020), ("u_window_array", 0x2080e0), ("lanes", 0x20a040),
    ("u_sram", 0x8040c0), ("u_window_loader", 0xc0c000), ("u_column_writer", 0xc04080),
    ("u_axis_in", 0xc04080), ("u_axis_out", 0xa02020), ("u_support_counter", 0xa02020),
    ("u_radius", 0x20a0a0), ("u_axil_regs", 0x606060),
]
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("orf")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = picture.layer(len(layers) + 1, 0, name)
    return layers[name]


for instance in top.each_inst():
    name = instance.property("name") or ""
    master = instance.cell.name
    if master not in sizes or "tapvpwrvgnd" in master:
        continue
    width, height = sizes[master]
    box = pya.Box(0, 0, round(width / source.dbu), round(height / source.dbu)).transformed(instance.trans)
    if master.startswith("sky130_sram"):
        canvas.shapes(layer("macro")).insert(box)
        continue
    unit = "other"
    for prefix, _ in colors:
        if re.sub(r"\\", "", name).startswith(prefix):
            unit = prefix
            break
    canvas.shapes(layer(unit)).insert(box)
canvas.shapes(layer("die")).insert(top.bbox())

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
palette = dict(colors, other=0x909090, macro=0xd0d0d0, die=0xffffff)
for name in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layers[name]).layer}/0@{index + 1}"
    properties.fill_color = palette[name]
    properties.frame_color = 0x000000 if name in ("macro", "die") else palette[name]
    properties.dither_pattern = 1 if name == "die" else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(str(globals()["out"]), 800, 580)
