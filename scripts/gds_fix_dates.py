#!/usr/bin/env python3
# ===========================================================================
# gds_fix_dates.py  Stream rewritten with zero date records
# ===========================================================================
"""Rewrites a GDS file in place with every BGNLIB and BGNSTR date set to
zero, so that the same layout always gives the same bytes.

Usage: $PYTHON_EXE scripts/gds_fix_dates.py LAYOUT.gds"""

import os
import sys

import klayout.db as db

if len(sys.argv) != 2:
    sys.exit(__doc__)
path = sys.argv[1]

layout = db.Layout()
layout.read(path)
if layout.top_cell() is None:
    sys.exit(f"gds_fix_dates: {path} holds no single top cell")

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
options.gds2_libname = layout.meta_info_value("libname") or "LIB"

# Written beside the original and renamed, so that a failed write leaves no
# half file under the target's name
temporary = path + ".undated"
layout.write(temporary, options)
os.replace(temporary, path)
print(f"gds_fix_dates: {path} rewritten without dates, top cell {layout.top_cell().name}, "
      f"{layout.cells()} cells")
