import fnmatch
import re
import sys

import odb

from flow_settings import config, microns, open_block, save, units

settings = config()
database, block = open_block(sys.argv[1])
layer = database.getTech().findLayer(settings.text("pin_layer"))
die = block.getDieArea()
core = block.getCoreArea()


def bit_order(bterm):
    match = re.fullmatch(r"(.*)\[(\d+)\]", bterm.getName())
    return (match.group(1), int(match.group(2))) if match else (bterm.getName(), 0)


def gather(patterns):
    found = []
    for pattern in patterns:
        group = [bterm for bterm in block.getBTerms()
                 if fnmatch.fnmatchcase(bterm.getName(), pattern) and bterm not in found]
        found.extend(sorted(group, key=bit_order))
    return found


# ORDER
# West to east: the slot inputs, clk at the midpoint, then reset, configuration, report and scan.
west = gather(settings.items("pins_west"))
clock = block.findBTerm(settings.text("clock_port"))
east = gather(settings.items("pins_east"))
signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
missing = [bterm.getName() for bterm in signals if bterm not in west + east + [clock]]
if missing:
    sys.exit(f"pins in no group: {' '.join(missing)}")

# FREE TRACKS
# Tracks under the M5 supply straps are skipped, so that every pin can be reached straight down.
grid = block.findTrackGrid(layer)
tracks = list(grid.getGridX())
straps = []
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.getTechLayer() == layer:
                straps.append((box.xMin() - layer.getSpacing(), box.xMax() + layer.getSpacing()))
half = layer.getWidth() // 2
free = [x for x in tracks if core.xMin() <= x <= core.xMax()
        and not any(left - half < x < right + half for left, right in straps)]
middle = (die.xMin() + die.xMax()) // 2


def spread(pins, start, end):
    window = [x for x in free if start <= x <= end]
    if len(window) < len(pins):
        sys.exit(f"{len(pins)} pins do not fit between {microns(block, start)} and {microns(block, end)} um")
    step = len(window) / len(pins)
    return [window[int(step * (index + 0.5))] for index in range(len(pins))]


places = spread(west, core.xMin(), middle - units(block, 1.0))
places += [min(free, key=lambda x: abs(x - middle))]
places += spread(east, middle + units(block, 1.0), core.xMax())

# PINS
depth = units(block, settings.number("pin_depth"))
for bterm, x in zip(west + [clock] + east, places):
    for bpin in list(bterm.getBPins()):
        odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, layer, x - half, die.yMax() - depth, x + half, die.yMax())
    bpin.setPlacementStatus("FIRM")

print(f"{len(places)} pins on {layer.getName()} along the north edge, clk at {microns(block, places[len(west)]):.3f} um")
save(database, sys.argv[2])
