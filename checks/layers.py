import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

FIGURE = "upper_layer_shapes"
TOP_METAL = 7


def fail(reason):
    print(f"FAIL {FIGURE}: {reason}")
    sys.exit(1)


def read_layer_map(path):
    names = {}
    for element in ElementTree.parse(path).getroot().iter("layer-map"):
        for entry in re.findall(r"'([^']*)'", element.text or ""):
            match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", entry)
            if not match:
                fail(f"unparsed layer map entry '{entry}' in {path}")
            names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
    return names


# metals above M7 and the vias from M7 up
def is_upper(name):
    match = re.fullmatch(r"([MV])(\d+)(\..*)?", name)
    if not match:
        return False
    level = int(match.group(2))
    return level > TOP_METAL if match.group(1) == "M" else level >= TOP_METAL


gds_path = os.environ.get("FINAL_GDS", "")
technology_path = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyt")
for path in (gds_path, technology_path):
    if not os.path.isfile(path):
        fail(f"missing {path}")

layer_names = read_layer_map(technology_path)
upper_names = sorted({name for name in layer_names.values() if is_upper(name)})
upper_numbers = {layer for (layer, datatype), name in layer_names.items() if is_upper(name)}
if not upper_numbers:
    fail(f"no layer above M{TOP_METAL} in the layer map of {technology_path}")
print(f"layers: above M{TOP_METAL} in the layer map: {' '.join(upper_names)} (GDS layers "
      f"{' '.join(str(number) for number in sorted(upper_numbers))}, any datatype)")

# shapes of every cell of the file, by layer
layout = db.Layout()
layout.read(gds_path)
if len(layout.top_cells()) != 1:
    fail(f"{gds_path} has {len(layout.top_cells())} top cells")
upper_shapes = 0
layers = sorted((layout.get_info(index).layer, layout.get_info(index).datatype, index) for index in layout.layer_indexes())
for _, _, index in layers:
    info = layout.get_info(index)
    shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
    name = layer_names.get((info.layer, info.datatype), "")
    upper = info.layer in upper_numbers
    print(f"layers: {info.layer}/{info.datatype} {name or '-'} {shapes} shapes{' above M7' if upper else ''}")
    if upper:
        upper_shapes += shapes

print(f"FIGURE {FIGURE} {upper_shapes}")
print(f"LIMIT {FIGURE} =0")
if upper_shapes:
    fail(f"{upper_shapes} shapes above M{TOP_METAL} in {gds_path}")
print(f"PASS {FIGURE}")
