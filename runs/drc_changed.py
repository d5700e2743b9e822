import json
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

from drc_windows import Grid, halo

# windows of the sign-off's DRC grid in which an ECO layout differs from its start layout
# usage: drc_changed.py START.gds ECO.gds OUT.json


def fail(text):
    sys.exit(f"drc_changed: {text}")


def read(gds):
    if not Path(gds).is_file():
        fail(f"{gds} is no file")
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"cannot read {gds}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{gds} has {len(layout.top_cells())} top cells")
    return layout


def instances(layout):
    placed = Counter()
    for instance in layout.top_cell().each_inst():
        array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else ()
        placed[instance.cell.name, str(instance.cplx_trans), array] += 1
    return placed


def layer_order(name):
    return tuple(int(part) for part in name.split("/"))


def changed_boxes(start, eco):
    """(box in um, kind, layer or cell) of every part that differs."""
    boxes = []

    # geometry of the flattened layouts
    layers = {(info.layer, info.datatype) for layout in (start, eco)
              for info in (layout.get_info(index) for index in layout.layer_indexes())}
    for layer in sorted(layers):
        regions, texts = [], []
        for layout in (start, eco):
            index = layout.find_layer(*layer)
            if index is None:
                regions.append(db.Region())
                texts.append(Counter())
                continue
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index)))
            found = Counter()
            search = layout.top_cell().begin_shapes_rec(index)
            search.shape_flags = db.Shapes.STexts
            for item in search.each():
                text = item.shape().text.transformed(item.trans())
                found[text.string, text.x, text.y] += 1
            texts.append(found)
        for polygon in (regions[0] ^ regions[1]).each():
            boxes.append((polygon.bbox().to_dtype(start.dbu), "layers", f"{layer[0]}/{layer[1]}"))
        for string, x, y in (texts[0] - texts[1]) + (texts[1] - texts[0]):
            boxes.append((db.Box(x, y, x, y).to_dtype(start.dbu), "texts", f"{layer[0]}/{layer[1]}"))

    # cells added, removed, moved or swapped
    before, after = instances(start), instances(eco)
    for layout, difference in ((start, before - after), (eco, after - before)):
        lookup = {}
        for instance in layout.top_cell().each_inst():
            lookup.setdefault((instance.cell.name, str(instance.cplx_trans)), instance)
        for name, trans, _ in difference:
            boxes.append((lookup[name, trans].dbbox(), "instances", name))
    return boxes


def main():
    if len(sys.argv) != 4:
        fail("usage: drc_changed.py START.gds ECO.gds OUT.json")
    start_gds, eco_gds, out = sys.argv[1:]
    start, eco = read(start_gds), read(eco_gds)
    if start.dbu != eco.dbu:
        fail(f"database units differ: {start.dbu} and {eco.dbu} um")

    # the grid, which both layouts must share
    grid, start_grid = Grid(eco_gds), Grid(start_gds)
    if grid.columns * grid.rows == 0 or not grid.holding:
        fail(f"{eco_gds}: the grid has {grid.columns} x {grid.rows} windows and {len(grid.holding)} hold wires")
    if (start_grid.die, start_grid.columns, start_grid.rows) != (grid.die, grid.columns, grid.rows):
        fail(f"the outlines differ: {start_grid.die} and {grid.die}")

    # A part counts in every window whose box, grown by the halo that the draw clips, it touches.
    windows = {}
    for box, kind, what in changed_boxes(start, eco):
        hits = [(column, row) for column in range(grid.columns) for row in range(grid.rows)
                if grid.box(column, row).enlarged(halo, halo).touches(box)]
        if not hits:
            fail(f"{kind} {what} at {box} lies in no window of the grid")
        for window in hits:
            windows.setdefault(window, {}).setdefault(kind, Counter())[what] += 1

    changed = sorted(windows)
    Path(out).write_text(json.dumps([list(window) for window in changed]) + "\n")
    for column, row in sorted(changed, key=lambda cell: (cell[1], cell[0])):
        box = grid.box(column, row)
        found = windows[column, row]
        parts = [f"layers {' '.join(sorted(found['layers'], key=layer_order))}"] if "layers" in found else []
        parts += [f"texts on {' '.join(sorted(found['texts'], key=layer_order))}"] if "texts" in found else []
        parts += [f"instances {sum(found['instances'].values())} ({len(found['instances'])} cells)"] if "instances" in found else []
        wired = "wires" if (column, row) in grid.holding else "no wires"
        print(f"window ({column}, {row}) x {box.left:.2f} y {box.bottom:.2f}, {wired}: {'; '.join(parts)}")
    print(f"changed: {len(changed)} of {grid.columns * grid.rows} windows "
          f"({len(set(changed) & grid.holding)} of the {len(grid.holding)} holding wires)")


if __name__ == "__main__":
    main()
