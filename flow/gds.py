import os
import sys

import klayout.db as db

design = os.environ["DESIGN"]
def_file = os.environ["FINAL_DEF"]
lef_files = os.environ["GDS_LEFS"].split()
cell_gds_files = os.environ["CELL_GDS"].split()
memories = os.environ["MEMORIES"].split()
result = os.environ["RESULT_GDS"]

# layer map and reader settings of the platform, with the seven-layer LEFs in place of its own
technology = db.Technology()
technology.load(os.environ["LAYER_TECH"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.read_lef_with_def = False
# The cells are taken from their GDS, so LEF shapes stand in for none of them.
lefdef.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: the DEF has no cell {design}")

# cell layouts
for path in cell_gds_files:
    layout.read(path)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# The memories have no layout in the kit. They stay empty cells, which the checks take for black boxes. The LEF
# reader still draws their pins and supply stripes on the pin datatype, where a stripe's end lies 24 nm from a pin,
# so those shapes are cleared.
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in memories:
        cell.ghost_cell = False
        cell.clear()
    elif cell.is_ghost_cell():
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, first {sorted(missing)[0]}")

# port pins as drawn metal, with their labels
# The DEF reader puts pins on the pin datatype alone, which the rule deck does not read, so each pin shape is copied
# to the drawing datatype of its layer.
pin_datatype = 251
label_datatype = 2
labelled = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype == pin_datatype:
        drawing = layout.layer(info.layer, 0)
        top.shapes(drawing).insert(top.shapes(layer_index))
    if info.datatype == label_datatype:
        labelled += sum(1 for shape in top.shapes(layer_index).each() if shape.is_text())
ports = sum(1 for _ in open(def_file) if _.lstrip().startswith("- ") and " + NET " in _)
if labelled < ports:
    sys.exit(f"gds: {labelled} labels for {ports} ports")

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
layout.write(result, save)
print(f"gds: {design} written to {result} with {len(list(top.called_cells()))} cells, {labelled} port labels")
