#!/usr/bin/env python3
"""Count the layout windows that sampled DRC runs have covered, alone and together.

Usage: drc_windows.py TOTAL FOLDER...  (each FOLDER holds one run's window*.gds)
"""
import glob
import os
import statistics
import sys

import klayout.db as db


def window_centre(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    xs, ys = [], []
    # Rails and straps run across the whole die, so only shapes that stay inside the clip count
    for layer in layout.layer_indexes():
        box = top.dbbox_per_layer(layer)
        if box.empty():
            continue
        if box.width() < die.width() / 4:
            xs.append(box.center().x)
        if box.height() < die.height() / 4:
            ys.append(box.center().y)
    if not xs or not ys:
        raise ValueError(f"{path}: no shape bounds the window")
    return round(statistics.median(xs)), round(statistics.median(ys))


def main():
    total = int(sys.argv[1])
    union = set()
    for folder in sys.argv[2:]:
        windows = glob.glob(os.path.join(folder, "window*.gds"))
        if not windows:
            sys.exit(f"FAIL {folder}: no window GDS")
        centres = {window_centre(path) for path in windows}
        if len(centres) != len(windows):
            sys.exit(f"FAIL {folder}: {len(windows)} windows give {len(centres)} distinct centres")
        new = centres - union
        union |= centres
        print(f"{folder}: {len(windows)} windows, {len(new)} new, {len(union)} of {total} covered")
    print(f"covered {len(union)} of {total} windows ({100.0 * len(union) / total:.0f}%)")


if __name__ == "__main__":
    main()
