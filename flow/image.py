import os
import re

import klayout.db as db
import klayout.lay as lay

design = os.environ["DESIGN"]
layout = db.Layout()
layout.read(os.environ["FINAL_GDS"])
top = layout.cell(design)

# memories and logic cells on layers of their own, the memories by the outline in their LEF, since they have no layout
sizes = {}
for path in os.environ["MEMORY_LEFS"].split():
    text = open(path).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = db.DBox(0, 0, float(width), float(height)).to_itype(layout.dbu)
memory_layer = layout.layer(200, 0)
logic_layer = layout.layer(201, 0)
for instance in top.each_inst():
    name = instance.cell.name
    if name in sizes:
        top.shapes(memory_layer).insert(sizes[name].transformed(instance.trans))
    elif "_ASAP7_75t_" in name and not name.startswith(("FILLER", "DECAP", "TAPCELL")):
        top.shapes(logic_layer).insert(instance.bbox())

# straps of the grid on M6 and M7, told from signal wires by their width
strap_width = round(0.2 / layout.dbu)
for number in (60, 70):
    straps = layout.layer(number + 150, 0)
    for shape in top.shapes(layout.layer(number, 0)).each():
        box = shape.bbox()
        if min(box.width(), box.height()) >= strap_width:
            top.shapes(straps).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview().cell = top
view.max_hier()
view.clear_layers()

# logic cells without fill and taps, memories, and the M6 and M7 straps of the grid
shown = [
    ((201, 0), "#a0a0a0", 0),
    ((200, 0), "#3050b0", 0),
    ((210, 0), "#e08020", 0),
    ((220, 0), "#c02020", 0),
]
for (number, datatype), color, pattern in shown:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@{index + 1}"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

# about 800 pixels across the die
box = top.dbbox()
width = 800
height = round(width * box.height() / box.width())
view.zoom_box(box.enlarged(box.width() / 200, box.width() / 200))
view.save_image(os.environ["RESULT_IMAGE"], width, height)
print(f"image: {design} drawn to {os.environ['RESULT_IMAGE']} at {width} x {height} pixels")
