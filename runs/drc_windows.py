import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db

# windows of the sign-off's DRC draws, and those of the layout that no draw has checked
# usage: drc_windows.py LAYOUT.gds DRAW_OUT...
# Each draw is a sign-off output folder. A window is placed by the vias that the draw clipped to it, which reach
# about 0.6 um past its edges, in the grid that the draw's own note counts. Cells are kept whole in a window, so
# their shapes place only a window without vias. V5 and V6 of the grid are kept whole too.

halo = 0.6
slack_um = 0.1
window_um = 10.0
via_layers = [(21, 0), (25, 0), (35, 0), (45, 0)]
grid_via_layers = [(55, 0), (65, 0)]
wire_layers = [(19, 0), (20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)] + via_layers + grid_via_layers
boundary_layer = 235


def fail(text):
    sys.exit(f"drc_windows: {text}")


class Grid:
    """The die's windows, and those that hold wires or vias of the layout's own."""

    def __init__(self, gds):
        layout = db.Layout()
        layout.read(gds)
        top = layout.top_cell()
        self.die = top.dbbox_per_layer(layout.layer(boundary_layer, 0))
        if self.die.empty():
            fail(f"{gds} has no outline on layer {boundary_layer}")
        self.columns = math.ceil(round(self.die.width(), 3) / window_um)
        self.rows = math.ceil(round(self.die.height(), 3) / window_um)
        self.pitch_x = self.die.width() / self.columns
        self.pitch_y = self.die.height() / self.rows
        self.holding = set()
        for layer in wire_layers:
            index = layout.find_layer(*layer)
            if index is None:
                fail(f"{gds} has no layer {layer[0]}/{layer[1]}")
            region = db.Region(top.shapes(index))
            for column in range(self.columns):
                for row in range(self.rows):
                    if (column, row) not in self.holding:
                        probe = db.Region(self.box(column, row).to_itype(layout.dbu))
                        if not (region & probe).is_empty():
                            self.holding.add((column, row))

    def box(self, column, row):
        return db.DBox(self.die.left + column * self.pitch_x, self.die.bottom + row * self.pitch_y,
                       self.die.left + (column + 1) * self.pitch_x, self.die.bottom + (row + 1) * self.pitch_y)

    def place(self, folder, drawn):
        """The windows of the draw in FOLDER, from its window layouts; there must be DRAWN of them."""
        placed = []
        files = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(path.stem[6:]))
        for path in files:
            clip = db.Layout()
            clip.read(str(path))
            cell = clip.top_cell()
            left = bottom = math.inf
            right = top = -math.inf
            # a window with cells and no wires is placed by its cells
            layers = [clip.find_layer(*layer) for layer in via_layers]
            layers = [index for index in layers if index is not None and not cell.dbbox_per_layer(index).empty()]
            if not layers:
                layers = [index for index in clip.layer_indexes() if clip.get_info(index).layer != boundary_layer]
            for index in layers:
                box = cell.dbbox_per_layer(index)
                if box.empty():
                    continue
                left = min(left, box.left)
                right = max(right, box.right)
                bottom = min(bottom, box.bottom)
                top = max(top, box.top)
            if left > right or bottom > top:
                fail(f"{path}: no clipped shape places the window")
            extent = db.DBox(left, bottom, right, top)
            candidates = []
            for column in range(self.columns):
                for row in range(self.rows):
                    box = self.box(column, row)
                    reach = box.enlarged(halo + slack_um, halo + slack_um)
                    if reach.contains(extent.p1) and reach.contains(extent.p2):
                        candidates.append(((box & extent).area(), column, row))
            if not candidates:
                fail(f"{path}: the clipped shapes span {extent}, which fits no window")
            placed.append((path, candidates))

        # A window whose shapes lie only in its margin also fits its neighbour. A draw takes each window once, so
        # the neighbour is ruled out where another window of the draw holds it, and otherwise the window with the
        # least of the shapes is taken, which never counts a window of the logic as checked by a strip of its margin.
        windows = []
        taken = {(column, row) for path, candidates in placed if len(candidates) == 1 for _, column, row in candidates}
        for path, candidates in placed:
            if len(candidates) > 1:
                free = [candidate for candidate in candidates if candidate[1:] not in taken] or candidates
                free.sort()
                if len(free) > 1 and free[0][0] == free[1][0]:
                    fail(f"{path}: the clipped shapes fit {len(free)} windows alike")
                windows.append(free[0][1:])
                taken.add(free[0][1:])
            else:
                windows.append(candidates[0][1:])
        if len(windows) != drawn or len(set(windows)) != drawn:
            fail(f"{folder}: {len(set(windows))} windows placed for the {drawn} of its draw")
        return set(windows)

    def draw(self, folder):
        """The windows and markers of a finished draw, whose note gives the number of windows."""
        report = folder / "report.json"
        if not report.is_file():
            fail(f"{folder} has no report.json")
        check = json.loads(report.read_text())["checks"].get("drc")
        if not check or check.get("status") not in ("pass", "fail"):
            fail(f"{folder}: the drc check did not finish")
        counts = [re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in check.get("notes", [])]
        counts = [match for match in counts if match]
        if len(counts) != 1:
            fail(f"{folder}: no note gives the windows of the draw")
        drawn, total = int(counts[0].group(1)), int(counts[0].group(2))
        if total != self.columns * self.rows:
            fail(f"{folder}: the draw counts {total} windows, and the grid has {self.columns * self.rows}")
        if "drc_violations" not in check.get("figures", {}):
            fail(f"{folder}: the drc check gives no marker count")
        return self.place(folder, drawn), check["figures"]["drc_violations"].get("value")

    def map(self, checked):
        """Rows from the north edge: '#' a checked window, '.' an unchecked one that holds wires."""
        lines = []
        for row in reversed(range(self.rows)):
            line = ""
            for column in range(self.columns):
                cell = (column, row)
                line += " " if cell not in self.holding else ("#" if cell in checked else ".")
            lines.append(f"{self.die.bottom + row * self.pitch_y:7.2f} {line}")
        return lines


def main():
    if len(sys.argv) < 3:
        fail("usage: drc_windows.py LAYOUT.gds DRAW_OUT...")
    grid = Grid(sys.argv[1])
    draws = []
    for folder in sys.argv[2:]:
        folder = Path(folder)
        windows, markers = grid.draw(folder)
        draws.append((folder.name, windows, markers))

    # table of the draws
    print(f"grid: {grid.columns} x {grid.rows} windows of {grid.pitch_x:.3f} x {grid.pitch_y:.3f} um, "
          f"{len(grid.holding)} holding wires")
    checked = set()
    print("draw\twindows\tnew\tchecked\tmarkers")
    for name, windows, markers in draws:
        new = windows - checked
        checked |= windows
        print(f"{name}\t{len(windows)}\t{len(new)}\t{len(checked & grid.holding)}\t{markers}")
    unchecked = sorted(grid.holding - checked, key=lambda cell: (cell[1], cell[0]))
    print(f"unchecked: {len(unchecked)} of {len(grid.holding)} windows holding wires")
    print("\n".join(grid.map(checked)))
    for column, row in unchecked:
        box = grid.box(column, row)
        print(f"unchecked window ({column}, {row}): x {box.left:.2f} to {box.right:.2f}, "
              f"y {box.bottom:.2f} to {box.top:.2f} um")


if __name__ == "__main__":
    main()
