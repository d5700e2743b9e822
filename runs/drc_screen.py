import json
import os
import signal
import subprocess
import sys
import time
from pathlib import Path

from drc_windows import Grid, fail

# choice of seeds for the sign-off's DRC draws, so that few whole draws check every window that holds wires
#
#   drc_screen.py start CONFIG SEED OUT [CORES]  start a draw and stop it once it has written its window layouts
#   drc_screen.py place LAYOUT.gds LIST OUT...   add the windows of stopped draws to LIST (a JSON file)
#   drc_screen.py choose LAYOUT.gds LIST DRAW... the seeds of LIST (or of the lists in a folder LIST) that best add
#                                                to the whole draws given
#   drc_screen.py choose --windows FILE ...      the same for only the windows of FILE (a JSON list of [column, row])
#
# A stopped draw checks nothing: it only shows which windows its seed takes. Only whole draws count as checked.


def stop(process, out):
    os.killpg(process.pid, signal.SIGKILL)
    process.wait()
    # the deck's own processes leave the draw's process group
    subprocess.run(["pkill", "-KILL", "-f", f"{out.resolve()}/drc/"], check=False)


def start(config, seed, out, cores="1"):
    out = Path(out)
    marker = out / "drc" / "window0.log.cmd"
    log = open(f"{out}.log", "w")
    process = subprocess.Popen(["signoff", "run", config, "--only", "drc", "--seed", str(seed), "-j", str(cores), "--out", str(out)],
                               stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    # the deck starts on the first window once every window layout is written
    deadline = time.time() + 1800
    while not marker.exists():
        if process.poll() is not None:
            fail(f"seed {seed}: the draw ended (exit {process.returncode}) before its window layouts were written")
        if time.time() > deadline:
            stop(process, out)
            fail(f"seed {seed}: no window layouts after 30 minutes")
        time.sleep(2)
    stop(process, out)
    print(f"seed {seed}: {len(list((out / 'drc').glob('window*.gds')))} window layouts in {out}")


def place(gds, listing, folders):
    grid = Grid(gds)
    # the sign-off checks 36 windows or a fifth of the die's, whichever is more
    drawn = max(36, grid.columns * grid.rows // 5)
    listing = Path(listing)
    seeds = json.loads(listing.read_text()) if listing.is_file() else {}
    refused = []
    for folder in folders:
        folder = Path(folder)
        seed = folder.name.removeprefix("seed")
        if not seed.isdigit():
            fail(f"{folder}: the folder's name gives no seed")
        if not (folder / "drc" / "window0.log.cmd").is_file():
            print(f"seed {seed}: not placed, since the draw did not reach its deck and its window layouts may be "
                  f"incomplete")
            refused.append(seed)
            continue
        seeds[seed] = sorted(grid.place(folder, drawn))
        print(f"seed {seed}: {len(seeds[seed])} windows")
        listing.write_text(json.dumps(seeds, indent=0, sort_keys=True) + "\n")
    if refused:
        fail(f"{len(refused)} folders not placed: seeds {' '.join(refused)}")


def targets(grid, path):
    try:
        windows = {tuple(window) for window in json.loads(Path(path).read_text())}
    except (OSError, ValueError, TypeError) as error:
        fail(f"{path}: no list of windows ({error})")
    inside = {(column, row) for column in range(grid.columns) for row in range(grid.rows)}
    outside = sorted(map(str, windows - inside))
    if outside:
        fail(f"{path}: {len(outside)} windows lie outside the {grid.columns} x {grid.rows} grid, such as {outside[0]}")
    return windows


def choose(gds, listing, folders, only=None):
    grid = Grid(gds)
    wanted, label = (grid.holding, "windows holding wires") if only is None else (targets(grid, only), "target windows")
    listing = Path(listing)
    seeds = {}
    for path in sorted(listing.glob("*.json")) if listing.is_dir() else [listing]:
        for seed, windows in json.loads(path.read_text()).items():
            seeds[seed] = {tuple(window) for window in windows}
    # A draw still running counts with the windows that its screen gave, so that the next seed adds to it; it is not
    # checked until it has ended.
    checked = set()
    begun = set()
    running = 0
    for folder in folders:
        folder = Path(folder)
        seed = folder.name.removeprefix("drc-").split("seed")[-1]
        if not (folder / "report.json").is_file() and seed in seeds:
            begun |= seeds.pop(seed)
            running += 1
            print(f"seed {seed}: running, counted by its screened windows")
            continue
        windows, _ = grid.draw(folder)
        checked |= windows
        seeds.pop(seed, None)
    missing = wanted - checked - begun
    print(f"{len(checked & wanted)} of {len(wanted)} {label} checked by "
          f"{len(folders) - running} draws, {len((begun & wanted) - checked)} more taken by running ones; "
          f"{len(missing)} unchecked; {len(seeds)} seeds screened")
    # how often the screened seeds take each unchecked window
    for window in sorted(missing, key=lambda cell: (cell[1], cell[0])):
        takers = sorted((seed for seed in seeds if window in seeds[seed]), key=int)
        print(f"window {window}: taken by {len(takers)} seeds: {' '.join(takers)}")
    # greedy cover: each next seed adds the most unchecked windows
    print("seed\tnew\tleft")
    while missing:
        seed = max(sorted(seeds, key=int), key=lambda seed: len(seeds[seed] & missing))
        new = seeds[seed] & missing
        if not new:
            break
        missing -= new
        print(f"{seed}\t{len(new)}\t{len(missing)}")
    print(f"no screened seed takes {len(missing)} windows: "
          + " ".join(f"({column}, {row})" for column, row in sorted(missing, key=lambda cell: (cell[1], cell[0]))))


if __name__ == "__main__":
    if len(sys.argv) in (5, 6) and sys.argv[1] == "start":
        start(*sys.argv[2:])
    elif len(sys.argv) >= 5 and sys.argv[1] == "place":
        place(sys.argv[2], sys.argv[3], sys.argv[4:])
    elif len(sys.argv) >= 6 and sys.argv[1:3] == ["choose", "--windows"]:
        choose(sys.argv[4], sys.argv[5], sys.argv[6:], sys.argv[3])
    elif len(sys.argv) >= 4 and sys.argv[1] == "choose" and "--windows" not in sys.argv:
        choose(sys.argv[2], sys.argv[3], sys.argv[4:])
    else:
        fail("usage: drc_screen.py start CONFIG SEED OUT [CORES] | place LAYOUT.gds LIST OUT... "
             "| choose [--windows FILE] LAYOUT.gds LIST DRAW...")
