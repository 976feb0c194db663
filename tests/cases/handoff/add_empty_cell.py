#!/usr/bin/env python3
# ============================================================================
# add_empty_cell.py
# Places one instance of a new empty cell in a layout's top
# ============================================================================

import sys

import klayout.db as kdb

source, target = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()
spare = layout.create_cell("vrs_spare")
top.insert(kdb.CellInstArray(spare.cell_index(), kdb.Trans()))
layout.write(target)
