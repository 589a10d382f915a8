import fnmatch
import re
import sys

import odb

from flow_settings import config, microns, open_block, save, units

settings = config()
database, block = open_block(sys.argv[1])
tech = database.getTech()
die = block.getDieArea()
layers = [tech.findLayer(name) for name in settings.items("pin_layers")]
depth = units(block, settings.number("pin_depth"))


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


def slots(low, high, spacing):
    # Every spacing-th track of each pin layer between low and high, as (y, layer).
    found = []
    for layer in layers:
        tracks = [y for y in block.findTrackGrid(layer).getGridY() if low <= y <= high]
        found.extend((y, layer) for y in tracks[::spacing])
    return sorted(found, key=lambda slot: slot[0])


def nearest(candidates, count, centre):
    if len(candidates) < count:
        sys.exit(f"{count} pins do not fit in {len(candidates)} slots")
    chosen = sorted(candidates, key=lambda slot: abs(slot[0] - centre))[:count]
    return sorted(chosen, key=lambda slot: slot[0])


def place(pins, chosen, west):
    for bterm, (y, layer) in zip(pins, chosen):
        for bpin in list(bterm.getBPins()):
            odb.dbBPin_destroy(bpin)
        half = layer.getWidth() // 2
        x1, x2 = (die.xMin(), die.xMin() + depth) if west else (die.xMax() - depth, die.xMax())
        bpin = odb.dbBPin_create(bterm)
        odb.dbBox_create(bpin, layer, x1, y - half, x2, y + half)
        bpin.setPlacementStatus("FIRM")


# GROUPS
west = gather(settings.items("pins_west"))
east = gather(settings.items("pins_east"))
signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
missing = [bterm.getName() for bterm in signals if bterm not in west + east]
if missing:
    sys.exit(f"pins in no group: {' '.join(missing)}")

# WEST EDGE
# The slot stream and clk enter on M4 and M6 around the centre line of the horizontal channel, so that
# none lands against a partition's face. clk takes the middle of the group.
partition = settings.text("partition")
folds = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == partition]
west_x = min(box.xMin() for box in folds)
column = sorted((box for box in folds if box.xMin() == west_x), key=lambda box: box.yMin())
centre = (column[0].yMax() + column[1].yMin()) // 2
clock = block.findBTerm(settings.text("clock_port"))
west.remove(clock)
west.insert(len(west) // 2, clock)
window = units(block, settings.number("pin_window"))
place(west, nearest(slots(centre - window, centre + window, 3), len(west), centre), True)

# EAST EDGE
# The beats leave in the south half, centred on it, because the fold SRAM fills the north-east corner.
south_middle = (die.yMin() + die.yMax()) // 4
half = (die.yMax() - die.yMin()) // 2
place(east, nearest(slots(die.yMin() + units(block, 2.0), half - units(block, 2.0), 4), len(east), south_middle),
      False)

print(f"{len(west)} pins on the west edge within {microns(block, window)} um of "
      f"y = {microns(block, centre):.3f} um, {len(east)} on the east edge around y = {microns(block, south_middle):.3f} um")
save(database, sys.argv[2])
