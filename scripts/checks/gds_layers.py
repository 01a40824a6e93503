"""Shape counts of a GDS on the metal stack: M1 to M7 must hold shapes, and
V7, M8, V8 and M9 none. Exits 1 when a rule fails or the file can't be read.

usage: $PYTHON_EXE scripts/checks/gds_layers.py FILE.gds
"""

import sys

import klayout.db as db

# GDS layer numbers of the kit's KLayout technology
# (/opt/orfs/flow/platforms/asap7/KLayout/asap7.lyt, its layer_map and
# symbols). every datatype of a number counts: drawing 0, label 2, pin 251.
USED = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
REMOVED = {"V7": 75, "M8": 80, "V8": 85, "M9": 90}

failures = 0


def judge(rule, passed, detail):
    global failures
    print(f"{'pass' if passed else 'FAIL'} {rule}: {detail}")
    failures += not passed


def finish():
    print(f"gds check: {failures} rules failed" if failures else "gds check: every rule passed")
    sys.exit(1 if failures else 0)


path = sys.argv[1] if len(sys.argv) == 2 else ""
layout = db.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    judge("gds_read", False, f"can't read '{path}': {str(error).splitlines()[0]}")
    finish()
tops = [layout.cell(index).name for index in layout.each_top_cell()]
judge("gds_read", len(tops) > 0, f"{path}: {layout.cells()} cells, top cells {' '.join(tops[:3])}"
      + (f" and {len(tops) - 3} more" if len(tops) > 3 else ""))

# placements of each cell once flattened
# cells come parents first, so a child's count is complete before its own
# instances are walked. a cell that nothing places is a top cell and counts once.
placements = {index: 1 for index in layout.each_top_cell()}
for index in layout.each_cell_top_down():
    for instance in layout.cell(index).each_inst():
        child = instance.cell_index
        placements[child] = placements.get(child, 0) + placements.get(index, 0) * instance.cell_inst.size()

shapes = {}
for layer in layout.layer_indexes():
    number = layout.get_info(layer).layer
    for index, count in placements.items():
        shapes[number] = shapes.get(number, 0) + layout.cell(index).shapes(layer).size() * count

for name, number in USED.items():
    print(f"{name} ({number}/*): {shapes.get(number, 0)} shapes")
for name, number in REMOVED.items():
    print(f"{name} ({number}/*): {shapes.get(number, 0)} shapes")

lower = sum(shapes.get(number, 0) for number in USED.values())
judge("stack_used", lower > 0, f"{lower} shapes on M1 to M7")
for name, number in REMOVED.items():
    judge(f"no_{name}", shapes.get(number, 0) == 0, f"{shapes.get(number, 0)} shapes on {name} ({number}/*)")
finish()
