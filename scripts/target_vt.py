import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--slvt-max", type=float, default=32.0, help="largest SLVT share of cells in percent")
arguments = parser.parse_args()

if not os.path.isfile(arguments.database):
    print(f"FAIL missing input {arguments.database}")
    sys.exit(1)
database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()

# FLAVOUR COUNT
# Only cells with a function are counted. Taps and fill have no signal pins, and macros and partitions
# are no standard cells.
flavours = {"SL": 0, "L": 0, "R": 0}
unknown = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not master.getType().startswith("CORE"):
        continue
    if all(term.getSigType() in ("POWER", "GROUND") for term in master.getMTerms()):
        continue
    suffix = master.getName().rsplit("_", 1)[-1]
    if suffix in flavours:
        flavours[suffix] += 1
    else:
        unknown.append(master.getName())

total = sum(flavours.values()) + len(unknown)
if not total:
    print(f"FAIL {arguments.database} has no standard cells")
    sys.exit(1)
share = 100 * flavours["SL"] / total
verdict = "PASS" if share <= arguments.slvt_max and not unknown else "FAIL"
name = block.getName()
print(f"FIGURE {name}_cells {total}")
print(f"FIGURE {name}_slvt_cells {flavours['SL']}")
print(f"FIGURE {name}_lvt_cells {flavours['L']}")
print(f"FIGURE {name}_rvt_cells {flavours['R']}")
print(f"FIGURE {name}_other_cells {len(unknown)}")
print(f"FIGURE {name}_slvt_pct {share:.2f} {verdict} (at most {arguments.slvt_max:g})")
if unknown:
    print(f"FAIL {len(unknown)} cells have no known flavour suffix, for example {unknown[0]}")
if verdict == "FAIL":
    sys.exit(1)
print(f"PASS threshold flavours of {name}")
