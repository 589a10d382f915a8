import math
import sys

import odb

from flow_settings import config, microns, open_block, save, units

settings = config()
database, block = open_block(sys.argv[1])
master = next(master for library in database.getLibs() for master in library.getMasters()
              if master.getName() == settings.text("tap_cell"))

# TAPS
# Every row gets a tap at both ends and at most tap_pitch apart between them. The platform's tapcell
# leaves rows under 14 um beside a macro without taps, so they are placed here row by row.
pitch = units(block, settings.number("tap_pitch"))
count = 0
for row in block.getRows():
    site_width = row.getSite().getWidth()
    box = row.getBBox()
    span = box.dx() - master.getWidth()
    gaps = max(1, math.ceil(span / pitch))
    places = sorted({box.xMin() + (span * step // gaps) // site_width * site_width for step in range(gaps + 1)})
    for x in places:
        tap = odb.dbInst_create(block, master, f"tap_{row.getName()}_{x}")
        tap.setOrient(row.getOrient())
        tap.setLocation(x, box.yMin())
        tap.setPlacementStatus("FIRM")
        count += 1

print(f"{count} taps in {len(list(block.getRows()))} rows, pitch {microns(block, pitch)} um")
save(database, sys.argv[2])
