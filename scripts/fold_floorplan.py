import math
import sys

import odb
from openroad import Design, Tech

from flow_settings import config, microns, units

settings = config()
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

# AREA
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
site = next(inst.getMaster().getSite() for inst in cells if inst.getMaster().getSite())
cell_area = sum(inst.getMaster().getArea() for inst in cells)
macro_area = sum(inst.getMaster().getArea() for inst in macros)
core_area = (cell_area + macro_area) / (settings.number("utilization") / 100)
print(f"cells {len(cells)}  cell area {microns(block, microns(block, cell_area)):.1f} um2  "
      f"macro area {microns(block, microns(block, macro_area)):.1f} um2")

# OUTLINE
# The SRAM column sets the least core height, with a halo between the macros and above the column.
row_height = site.getHeight()
site_width = site.getWidth()
halo = units(block, settings.number("macro_halo"))
column = sum(inst.getMaster().getHeight() for inst in macros) + len(macros) * 2 * halo
height = max(math.sqrt(core_area / settings.number("core_aspect")), column + 2 * row_height)
height = math.ceil(height / row_height) * row_height
width = math.ceil(core_area / height / site_width) * site_width
margin = units(block, settings.number("core_margin"))
margin_x = math.ceil(margin / site_width) * site_width
margin_y = math.ceil(margin / row_height) * row_height
die = odb.Rect(0, 0, width + 2 * margin_x, height + 2 * margin_y)
core = odb.Rect(margin_x, margin_y, margin_x + width, margin_y + height)
design.getFloorplan().initFloorplan(die, core, site)
print(f"core {microns(block, width):.3f} x {microns(block, height):.3f} um  "
      f"die {microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um  "
      f"utilization {100 * (cell_area + macro_area) / (width * height):.1f}%")

# SRAM COLUMN
# The macros stand on the south-west corner of the core, mirrored so that their pin edge faces east.
y = core.yMin()
keepouts = []
for inst in macros:
    inst.setOrient(settings.text("macro_orient"))
    inst.setLocation(core.xMin(), y)
    box = inst.getBBox()
    inst.setLocation(core.xMin() + inst.getLocation()[0] - box.xMin(), y + inst.getLocation()[1] - box.yMin())
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    keepout = odb.Rect(max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin()),
                       min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax()))
    odb.dbBlockage_create(block, keepout.xMin(), keepout.yMin(), keepout.xMax(), keepout.yMax(), inst)
    keepouts.append(keepout)
    y = box.yMax() + 2 * halo
    print(f"{inst.getName()} {inst.getOrient()} at ({microns(block, box.xMin()):.3f}, {microns(block, box.yMin()):.3f})")

# ROWS
# Rows are cut under every keep-out. A piece shorter than the tap cell and one cell is dropped.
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

design.writeDb(sys.argv[2])
