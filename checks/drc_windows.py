#!/usr/bin/env python3
# ==============================================================================
# drc_windows.py  Die windows read by the sign-off DRC runs of several seeds
# ==============================================================================
"""Usage: drc_windows.py LAYOUT.def RESULT.txt DRC_FOLDER...

Each DRC folder of a sign-off run holds one GDS cut per window it read. A
cut's window is found from the median centre of its shapes of under 2 um,
since rails and long wires reach far beyond it.
"""

import glob
import math
import os
import re
import statistics
import sys

import klayout.db as db

WINDOW_UM = 10.0


def die_area(def_path):
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                return [value / units for value in numbers[:4]]
    sys.exit(f"drc_windows: no DIEAREA in {def_path}")


def window_of(gds_path, die, columns, lines):
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if box.width() > 2.0 or box.height() > 2.0:
                continue
            xs.append(box.center().x)
            ys.append(box.center().y)
    if not xs:
        sys.exit(f"drc_windows: {gds_path} holds no shape")
    column = int((statistics.median(xs) - die[0]) // ((die[2] - die[0]) / columns))
    line = int((statistics.median(ys) - die[1]) // ((die[3] - die[1]) / lines))
    if not (0 <= column < columns and 0 <= line < lines):
        sys.exit(f"drc_windows: {gds_path} lies outside the die")
    return column, line


def main(def_path, result_path, folders):
    die = die_area(def_path)
    columns = math.ceil((die[2] - die[0]) / WINDOW_UM)
    lines = math.ceil((die[3] - die[1]) / WINDOW_UM)
    read = {}
    rows = []
    for folder in folders:
        cuts = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        violations = os.path.join(folder, "violations.txt")
        if not cuts or not os.path.exists(violations):
            sys.exit(f"drc_windows: {folder} holds no finished DRC run")
        windows = {window_of(cut, die, columns, lines) for cut in cuts}
        if len(windows) != len(cuts):
            sys.exit(f"drc_windows: two cuts of {folder} fall in one window")
        new = windows - set(read)
        for window in windows:
            read.setdefault(window, folder)
        with open(violations) as markers:
            count = sum(1 for line in markers if line.strip())
        rows.append((folder, len(windows), len(new), count))
    total = columns * lines
    with open(result_path, "w") as result:
        result.write(f"die {columns} x {lines} windows of at most {WINDOW_UM:g} um, {total} in all\n")
        for folder, count, new, markers in rows:
            result.write(f"{folder}: {count} windows, {new} not read before, {markers} markers of stock rules listed\n")
        result.write(f"windows read {len(read)} of {total}\n")
        unread = sorted(set((column, line) for column in range(columns) for line in range(lines)) - set(read))
        result.write("not read (column, row from the south-west corner): "
                     + (" ".join(f"{column},{line}" for column, line in unread) or "none") + "\n")
    print(open(result_path).read(), end="")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
