import os
import re
import sys

check = "abstract_match"


def fail(message):
    print(f"FAIL {check}: {message}")
    sys.exit(1)


# macro size, pins with their shapes, and obstructions, each as a set of plain tuples
def read_abstract(path):
    if not os.path.isfile(path):
        fail(f"no abstract at {path}")
    macro = None
    size = None
    pins = {}
    obstructions = set()
    pin = None
    section = None
    layer = None
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            keyword = words[0]
            if keyword == "MACRO":
                if macro is not None:
                    fail(f"{path} holds a second macro {words[1]}")
                macro = words[1]
            elif macro is None:
                continue
            elif keyword == "SIZE":
                size = (words[1], words[3])
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": set()}
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "DIRECTION" and section == "pin":
                pins[pin]["direction"] = words[1]
            elif keyword == "USE" and section == "pin":
                pins[pin]["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                rect = (layer,) + tuple(f"{float(value):.4f}" for value in words[1:5])
                if section == "pin":
                    pins[pin]["shapes"].add(rect)
                elif section == "obs":
                    obstructions.add(rect)
                else:
                    fail(f"{path} line {number}: a shape outside a pin or obstruction")
            elif keyword == "END" and len(words) == 2 and words[1] == pin:
                section = None
                pin = None
            elif keyword == "END" and len(words) == 2 and words[1] == macro:
                break
            elif keyword in {"FOREIGN", "CLASS", "ORIGIN", "PORT", "END", "SYMMETRY", "SITE"}:
                continue
            elif keyword in {"ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL",
                             "SHAPE"}:
                continue
            else:
                fail(f"{path} line {number}: unread line '{line}'")
    if macro is None or size is None or not pins:
        fail(f"{path} has no macro, size or pins")
    return macro, size, pins, obstructions


built_path, committed_path = sys.argv[1], sys.argv[2]
built = read_abstract(built_path)
committed = read_abstract(committed_path)
missed = []

if built[0] != committed[0]:
    missed.append(f"macro {built[0]} against {committed[0]}")
if built[1] != committed[1]:
    missed.append(f"size {built[1]} against {committed[1]}")
if built[3] != committed[3]:
    missed.append(f"outline obstructions differ in {len(built[3] ^ committed[3])} rectangles")

built_pins, committed_pins = built[2], committed[2]
for name in sorted(set(built_pins) | set(committed_pins)):
    if name not in built_pins or name not in committed_pins:
        missed.append(f"pin {name} only in {'the built' if name in built_pins else 'the committed'} abstract")
    elif built_pins[name] != committed_pins[name]:
        missed.append(f"pin {name} differs in direction, use or shapes")

layers = sorted({shape[0] for pin in built_pins.values() for shape in pin["shapes"]})
print(f"abstract_match: {built_path} against {committed_path}")
print(f"FIGURE abstract_pins {len(built_pins)}")
print("PASS abstract_pins")
print(f"FIGURE abstract_pin_layers {'+'.join(layers)}")
print("PASS abstract_pin_layers")
print(f"FIGURE abstract_differences {len(missed)}")
print("LIMIT abstract_differences 0")
for line in missed[:20]:
    print(f"abstract_match: {line}")
if missed:
    print(f"FAIL abstract_differences: {len(missed)} differences, first: {missed[0]}")
    sys.exit(1)
print("PASS abstract_differences")
