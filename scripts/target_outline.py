import argparse
import itertools
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--partition", default="ppm_fold", help="master name of the partitions")
parser.add_argument("--aspect", nargs=2, type=float, default=[1.4, 1.6], metavar=("LOW", "HIGH"),
                    help="accepted die width over height")
parser.add_argument("--channel-max", type=float, default=12.0, help="widest channel between partitions in um")
parser.add_argument("--margin", type=float, default=2.0, help="least distance from the die edge in um")
arguments = parser.parse_args()

if not os.path.isfile(arguments.database):
    print(f"FAIL missing input {arguments.database}")
    sys.exit(1)
database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
faults = []


def figure(name, value, verdict=""):
    print(f"FIGURE {name} {value:.3f} {verdict}".rstrip())
    if verdict.startswith("FAIL"):
        faults.append(name)


def um(value):
    return value / micron


# ASPECT RATIO
low, high = arguments.aspect
aspect = die.dx() / die.dy()
print(f"{block.getName()}: die {um(die.dx()):.3f} x {um(die.dy()):.3f} um")
figure("die_aspect", aspect, f"{'PASS' if low <= aspect <= high else 'FAIL'} ({low:g} to {high:g})")

# CHANNELS
# Two partitions face each other across a channel when their spans overlap on one axis and no third
# partition lies between them on the other.
partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == arguments.partition),
                    key=lambda inst: inst.getName())
if len(partitions) < 2:
    print(f"FAIL {len(partitions)} instances of {arguments.partition}, so there is no channel to measure")
    sys.exit(1)
boxes = {inst.getName(): inst.getBBox() for inst in partitions}


def spans(box, axis):
    return (box.xMin(), box.xMax()) if axis == "x" else (box.yMin(), box.yMax())


def overlap(first, second):
    return min(first[1], second[1]) - max(first[0], second[0])


channels = []
for (first, a), (second, b) in itertools.combinations(boxes.items(), 2):
    for across, along in (("x", "y"), ("y", "x")):
        if overlap(spans(a, along), spans(b, along)) <= 0:
            continue
        left, right = sorted((spans(a, across), spans(b, across)))
        gap = (right[0] - left[1])
        between = [name for name, box in boxes.items() if name not in (first, second)
                   and overlap(spans(box, along), spans(a, along)) > 0
                   and overlap(spans(box, across), (left[1], right[0])) > 0]
        if between:
            continue
        channels.append(gap)
        verdict = "PASS" if 0 < um(gap) <= arguments.channel_max else "FAIL"
        figure(f"channel_{first}_{second}_um", um(gap), f"{verdict} (0 to {arguments.channel_max:g})")
if not channels:
    print("FAIL no two partitions face each other")
    sys.exit(1)
figure("channel_max_um", um(max(channels)))

# DIE MARGIN
# The partitions, the macros and the core each keep the margin from every die edge.
margins = []
edges = [(block.getCoreArea(), "core")] + [(inst.getBBox(), inst.getName()) for inst in block.getInsts()
                                           if inst.getMaster().isBlock()]
for box, name in edges:
    margin = min(box.xMin() - die.xMin(), box.yMin() - die.yMin(), die.xMax() - box.xMax(), die.yMax() - box.yMax())
    margins.append((margin, name))
margin, name = min(margins)
figure("die_margin_um", um(margin), f"{'PASS' if um(margin) >= arguments.margin else 'FAIL'} (at least {arguments.margin:g})")
print(f"the least margin is at {name}")

if faults:
    print(f"FAIL outline: {', '.join(faults)}")
    sys.exit(1)
print("PASS outline")
