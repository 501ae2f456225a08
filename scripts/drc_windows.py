#!/usr/bin/env python3
"""Counts the DRC windows that sign-off draws cover, alone and together.

Usage: $PYTHON_EXE scripts/drc_windows.py SIGNOFF_OUT [SIGNOFF_OUT ...]

Each SIGNOFF_OUT is the folder of one sign-off run (its drc/ holds one
windowN.gds per window that the deck ran on). A window's file keeps the
die's boundary and the shapes around the window, so the window is named by
the centre of the shapes' box on the layers whose box is under 15 um on each
side, rounded to 1 um, by majority over those layers. Prints the windows of
each draw and the distinct windows of all draws together. A file without
such a layer stops the script. This counts coverage only; the DRC verdict
is the sign-off run's.
"""
import collections
import glob
import sys

import klayout.db as db


def window(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    votes = collections.Counter()
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox()
        if box.width() * layout.dbu < 15 and box.height() * layout.dbu < 15:
            centre = box.center()
            votes[(round(centre.x * layout.dbu), round(centre.y * layout.dbu))] += 1
    if not votes:
        sys.exit(f"drc_windows: no window found in {path}")
    return votes.most_common(1)[0][0]


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    union = set()
    for folder in sys.argv[1:]:
        files = sorted(glob.glob(f"{folder}/drc/window*.gds"))
        if not files:
            sys.exit(f"drc_windows: no window files in {folder}/drc")
        windows = [window(path) for path in files]
        union |= set(windows)
        print(f"{folder}: {len(files)} window files, {len(set(windows))} distinct windows")
    print(f"together: {len(union)} distinct windows")


if __name__ == "__main__":
    main()
