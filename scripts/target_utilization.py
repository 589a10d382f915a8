import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--range", nargs=2, type=float, default=[44.0, 48.0], metavar=("LOW", "HIGH"),
                    help="accepted utilization in percent")
arguments = parser.parse_args()
low, high = arguments.range

if not os.path.isfile(arguments.database):
    print(f"FAIL missing input {arguments.database}")
    sys.exit(1)
database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()


def area(box):
    return box.dx() * box.dy() / micron ** 2


# CELL CLASSES
# Taps and fill are physical cells with no function, so they are counted apart and left out of the figure.
areas = {"cells": 0.0, "macros": 0.0, "taps": 0.0, "fill": 0.0}
counts = dict.fromkeys(areas, 0)
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    if master.isBlock():
        group = "macros"
    elif kind == "CORE_WELLTAP" or kind.startswith("ENDCAP"):
        group = "taps"
    elif kind in ("CORE_SPACER", "CORE_ANTENNACELL"):
        group = "fill"
    elif kind.startswith("CORE"):
        group = "cells"
    else:
        print(f"FAIL {inst.getName()} is a {kind} master ({master.getName()}) that no class covers")
        sys.exit(1)
    areas[group] += master.getWidth() * master.getHeight() / micron ** 2
    counts[group] += 1

core = area(block.getCoreArea())
if core <= 0 or not counts["cells"]:
    print(f"FAIL {arguments.database} has no core area or no standard cells")
    sys.exit(1)

# FIGURES
utilization = 100 * (areas["cells"] + areas["macros"]) / core
verdict = "PASS" if low <= utilization <= high else "FAIL"
print(f"{block.getName()}: utilization is (standard cells + macros) / core area; taps and fill are not counted")
print(f"FIGURE core_area_um2 {core:.1f}")
for group in areas:
    print(f"FIGURE {group}_count {counts[group]}")
    print(f"FIGURE {group}_area_um2 {areas[group]:.1f}")
print(f"FIGURE taps_pct {100 * areas['taps'] / core:.2f}")
print(f"FIGURE fill_pct {100 * areas['fill'] / core:.2f}")
print(f"FIGURE utilization_pct {utilization:.2f} {verdict} ({low:g} to {high:g})")
if verdict == "FAIL":
    print(f"FAIL utilization {utilization:.2f}% is outside {low:g} to {high:g}%")
    sys.exit(1)
print("PASS utilization")
