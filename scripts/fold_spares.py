import fnmatch
import math
import sys

import odb

from flow_settings import config, microns, open_block, save

settings = config()
database, block = open_block(sys.argv[1])
masters = {master.getName(): master for library in database.getLibs() for master in library.getMasters()}
tie_master = masters[settings.items("tie_cells")[2]]
tie_pin = settings.items("tie_cells")[3]
kit = [masters[name] for name in settings.items("spare_group")]
core = block.getCoreArea()
keepouts = [blockage.getBBox() for blockage in block.getBlockages()]

# COUNT
logic = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_WELLTAP"]
groups = max(2, round(settings.number("spare_share") * len(logic) / len(kit)))
dense = max(1, round(groups * settings.number("spare_dense_share")))


def grid(count, box):
    columns = max(1, math.ceil(math.sqrt(count * box.dx() / box.dy())))
    rows = max(1, math.ceil(count / columns))
    return [(box.xMin() + (2 * column + 1) * box.dx() // (2 * columns), box.yMin() + (2 * row + 1) * box.dy() // (2 * rows))
            for row in range(rows) for column in range(columns)]


def blocked(x, y):
    return any(box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax() for box in keepouts)


# SPREAD
# The even share sits on a grid over the core, off the SRAM keep-outs.
spots = [spot for spot in grid(groups - dense + len(keepouts) * 2, core) if not blocked(*spot)]
spots = [spots[len(spots) * index // (groups - dense)] for index in range(groups - dense)]

# DENSE SHARE
# The rest sits among the cells of the guard-window search, where the late change is expected.
pattern = settings.text("spare_dense_pattern")
targets = [inst for inst in logic if fnmatch.fnmatchcase(inst.getName(), pattern)]
if not targets:
    sys.exit(f"no placed cell matches {pattern}")
xs = sorted(inst.getLocation()[0] for inst in targets)
ys = sorted(inst.getLocation()[1] for inst in targets)
quarter = len(targets) // 4
search = odb.Rect(xs[quarter], ys[quarter], xs[-quarter - 1], ys[-quarter - 1])
spots += [spot for spot in grid(dense, search)][:dense]
print(f"{len(targets)} cells match {pattern}, middle half in "
      f"({microns(block, search.xMin()):.1f}, {microns(block, search.yMin()):.1f}) to "
      f"({microns(block, search.xMax()):.1f}, {microns(block, search.yMax()):.1f}) um")


def row_at(x, y):
    rows = [row for row in block.getRows() if row.getBBox().xMin() <= x < row.getBBox().xMax()]
    return min(rows, key=lambda row: abs(row.getBBox().yMin() - y))


# GROUPS
# Every input is tied low through the group's own tie cell. Gates are dont_touch; flops are left free,
# because a dont_touch flop stops the clock tree builder.
count = 0
for number, (x, y) in enumerate(spots):
    row = row_at(x, y)
    site_width = row.getSite().getWidth()
    x = row.getBBox().xMin() + (x - row.getBBox().xMin()) // site_width * site_width
    tie = odb.dbInst_create(block, tie_master, f"spare_{number}_tie")
    net = odb.dbNet_create(block, f"spare_{number}_low")
    tie.findITerm(tie_pin).connect(net)
    for master in [tie_master] + kit:
        inst = tie if master == tie_master else odb.dbInst_create(block, master, f"spare_{number}_{master.getName().split('_')[0]}")
        inst.setOrient(row.getOrient())
        inst.setLocation(min(x, row.getBBox().xMax() - master.getWidth()), row.getBBox().yMin())
        inst.setPlacementStatus("PLACED")
        x += master.getWidth()
        if inst == tie:
            continue
        for iterm in inst.getITerms():
            if iterm.isInputSignal() or iterm.getMTerm().getSigType() == "CLOCK":
                iterm.connect(net)
        if inst.findITerm("SI") is None:
            inst.setDoNotTouch(True)
        count += 1
    tie.setDoNotTouch(True)
    net.setDoNotTouch(True)

print(f"{count} spare cells in {len(spots)} groups ({dense} beside the search), {len(logic)} placed cells")
save(database, sys.argv[2])
