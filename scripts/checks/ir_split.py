"""Split of sign-off's static drop between the strap mesh and the rails.

usage: python3 scripts/checks/ir_split.py IR_FOLDER [SUPPLY_VOLTS]

Reads NET.voltage.csv of VDD and VSS from sign-off's ir folder, which gives
the voltage at every cell supply pin. Within each 5 um tile, the pin with the
least drop sits next to a via stack, so its drop is taken as the mesh's share
there, and the rest of any pin's drop in that tile as the share of its M1
rail and via stack. Exits 1 if a file is missing, empty or unreadable.
"""

import csv
import sys

TILE_UM = 5.0


def fail(message):
    print(f"FAIL ir_split: {message}")
    sys.exit(1)


def read_drops(path, net, supply):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")
    if not rows:
        fail(f"{path} holds no pins")
    drops = []
    for number, row in enumerate(rows, start=2):
        try:
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
        except (KeyError, TypeError, ValueError):
            fail(f"{path} line {number} can't be read")
        drop = supply - volts if net == "VDD" else volts
        drops.append((row["Instance"], x, y, drop))
    return drops


folder = sys.argv[1] if len(sys.argv) > 1 else ""
supply = float(sys.argv[2]) if len(sys.argv) > 2 else 0.7
for net in ("VDD", "VSS"):
    drops = read_drops(f"{folder}/{net}.voltage.csv", net, supply)
    tile_least = {}
    for name, x, y, drop in drops:
        tile = (int(x // TILE_UM), int(y // TILE_UM))
        tile_least[tile] = min(drop, tile_least.get(tile, drop))
    name, x, y, worst = max(drops, key=lambda entry: entry[3])
    mesh_here = tile_least[(int(x // TILE_UM), int(y // TILE_UM))]
    worst_mesh = max(tile_least.values())
    worst_rail = max(drop - tile_least[(int(x // TILE_UM), int(y // TILE_UM))] for name, x, y, drop in drops)
    percent = 100.0 / supply
    print(f"figure {net} worst pin: {worst * percent:.2f}% at {name} ({x:.1f}, {y:.1f}), "
          f"of which mesh {mesh_here * percent:.2f}% and rail and stack {(worst - mesh_here) * percent:.2f}%")
    print(f"figure {net} worst mesh: {worst_mesh * percent:.2f}%, worst rail and stack: {worst_rail * percent:.2f}%, "
          f"{len(drops)} pins in {len(tile_least)} tiles")
