"""Copies a GDS and draws one M8 rectangle (80/0) in its first top cell, or in
the cell named third on the command line.

usage: $PYTHON_EXE tests/cases/gds/add_m8.py IN.gds OUT.gds [CELL]
"""

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
cell = layout.cell(sys.argv[3]) if len(sys.argv) > 3 else layout.cell(next(layout.each_top_cell()))
if cell is None:
    sys.exit(f"no cell {sys.argv[3]} in {source}")

# 0.2 um square at the cell's origin
cell.shapes(layout.layer(80, 0)).insert(db.DBox(0, 0, 0.2, 0.2))
layout.write(target)
print(f"{target}: one M8 rectangle in {cell.name}")
