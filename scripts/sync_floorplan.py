import math
import os
import sys

import odb
from openroad import Design, Tech

from flow_settings import config, microns, units

settings = config()
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()


def place_macro(name, x, y, orient):
    # place_macro keeps the macro's pins on the routing tracks, mirrored copies too.
    design.evalTclString(f"place_macro -macro_name {{{name}}} -location {{{microns(block, x)} {microns(block, y)}}} "
                         f"-orientation {orient}")
    return block.findInst(name).getBBox()


# MACROS
partition = settings.text("partition")
orients = settings.pairs("partition_orients")
folds = sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().getName() == partition)
if folds != sorted(orients):
    sys.exit(f"expected partitions {' '.join(sorted(orients))}, found {' '.join(folds)}")
srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == settings.text("fold_sram")]
if len(srams) != 1:
    sys.exit(f"expected one {settings.text('fold_sram')}, found {len(srams)}")
fold = block.findInst(folds[0]).getMaster()
sram = srams[0]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
site = next(inst.getMaster().getSite() for inst in cells if inst.getMaster().getSite())
print(f"{partition} {microns(block, fold.getWidth()):.3f} x {microns(block, fold.getHeight()):.3f} um, "
      f"{len(cells)} cells of the top")

# OUTLINE
# Two rows of partitions and the channel between them set the core height, rounded down to whole rows,
# so the channel comes out at its limit or just under. The width follows from the aspect ratio, and
# the east strip holds the fold SRAM beside a channel's width of logic.
row_height = site.getHeight()
site_width = site.getWidth()
channel = units(block, settings.number("channel_width"))
margin = units(block, settings.number("die_margin"))
margin_x = math.ceil(margin / site_width) * site_width
margin_y = math.ceil(margin / row_height) * row_height
core_height = (2 * fold.getHeight() + channel) // row_height * row_height
die_height = core_height + 2 * margin_y
least_width = 2 * fold.getWidth() + 2 * channel + sram.getMaster().getWidth() + units(block, 10.0)
core_width = max(settings.number("die_aspect") * die_height - 2 * margin_x, least_width)
core_width = math.ceil(core_width / site_width) * site_width
die = odb.Rect(0, 0, core_width + 2 * margin_x, die_height)
core = odb.Rect(margin_x, margin_y, margin_x + core_width, margin_y + core_height)
design.getFloorplan().initFloorplan(die, core, site)
design.evalTclString(f"source {os.environ['FLOW_HOME']}/platforms/asap7/openRoad/make_tracks.tcl")
print(f"die {microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um, "
      f"core {microns(block, core.dx()):.3f} x {microns(block, core.dy()):.3f} um")

# PARTITIONS
# The first two partitions by name form the west column and the other two the east one. Both rows stand
# on the core edges. A partition moves by up to half an M5 pitch when its pins are put on track, so the
# east column is aimed 50 nm inside the channel limit.
east_x = core.xMin() + fold.getWidth() + channel - units(block, 0.05)
north_y = core.yMax() - fold.getHeight()
spots = {}
for index, name in enumerate(folds):
    x = core.xMin() if index < 2 else east_x
    y = core.yMin() if orients[name] == "R0" else north_y
    spots[name] = place_macro(name, x, y, orients[name])

# FOLD SRAM
# North-east corner, R0, pins facing the logic to the west. It stands one M4 pitch under the core top,
# since putting its pins on track can move it up by half of one.
sram_box = place_macro(sram.getName(), core.xMax() - sram.getMaster().getWidth(),
                       core.yMax() - sram.getMaster().getHeight() - units(block, 0.048), "R0")
spots[sram.getName()] = sram_box
for name, box in spots.items():
    inst = block.findInst(name)
    print(f"{name} {inst.getOrient()} at ({microns(block, box.xMin()):.3f}, {microns(block, box.yMin()):.3f})")

south, north = spots[folds[0]], spots[folds[1]]
widths = [spots[folds[2]].xMin() - spots[folds[0]].xMax(), north.yMin() - south.yMax()]
if any(width > channel or width <= 0 for width in widths):
    sys.exit(f"channels {[microns(block, width) for width in widths]} um, limit {microns(block, channel)}")
print(f"channels {microns(block, widths[0]):.3f} um (vertical), {microns(block, widths[1]):.3f} um (horizontal)")

# KEEP-OUTS
halo = units(block, settings.number("macro_halo"))
keepouts = []
for name, box in spots.items():
    keepout = odb.Rect(max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin()),
                       min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax()))
    odb.dbBlockage_create(block, keepout.xMin(), keepout.yMin(), keepout.xMax(), keepout.yMax(),
                          block.findInst(name))
    keepouts.append(keepout)

# CHANNEL DENSITY
# The horizontal channel carries the slot bus, bases, configuration, reports and scan threads past the
# partitions, about 230 wires on M2, M4 and M6. Logic placed there took the same tracks, and global routing
# overflowed into the partitions, which it can't cross. East of the input stage the channel takes logic up
# to a low density only, so the report and picker logic lands in the east strip.
channel_box = odb.Rect(core.xMin() + units(block, settings.number("channel_logic_west")), south.yMax(),
                   max(spots[name].xMax() for name in folds), north.yMin())
channel_blockage = odb.dbBlockage_create(block, channel_box.xMin(), channel_box.yMin(), channel_box.xMax(), channel_box.yMax())
channel_blockage.setMaxDensity(settings.number("channel_density"))

# Global placement reads the density, and the detailed placer would take the area as fully blocked. A soft
# blockage is one that only global placement sees.
channel_blockage.setSoft()
print(f"channel from x {microns(block, channel_box.xMin()):.1f} to {microns(block, channel_box.xMax()):.1f} um "
      f"at {settings.number('channel_density'):.0f}% density")

# ROWS
# Rows are cut under every keep-out. A piece shorter than a tap cell and one cell is dropped.
shortest = 8 * site_width
for row in list(block.getRows()):
    box = row.getBBox()
    pieces = [(box.xMin(), box.xMax())]
    for keepout in keepouts:
        if keepout.yMin() >= box.yMax() or keepout.yMax() <= box.yMin():
            continue
        cut = []
        for left, right in pieces:
            if keepout.xMin() > left:
                cut.append((left, min(right, keepout.xMin())))
            if keepout.xMax() < right:
                cut.append((max(left, keepout.xMax()), right))
        pieces = cut
    if pieces == [(box.xMin(), box.xMax())]:
        continue
    name, orient, direction = row.getName(), row.getOrient(), row.getDirection()
    odb.dbRow_destroy(row)
    for index, (left, right) in enumerate(pieces):
        left = core.xMin() + math.ceil((left - core.xMin()) / site_width) * site_width
        count = (right - left) // site_width
        if count * site_width >= shortest:
            odb.dbRow_create(block, f"{name}_{index}", site, left, box.yMin(), orient, direction, count, site_width)

# The grid stage lays the tracks again, so the ones that served place_macro are removed.
for grid in list(block.getTrackGrids()):
    odb.dbTrackGrid.destroy(grid)

design.writeDb(sys.argv[2])
