import fnmatch
import sys

from flow_settings import config, microns, open_block, scan_flops, through_buffers, units

settings = config()
database, block = open_block(sys.argv[1])
tech = database.getTech()
die = block.getDieArea()
core = block.getCoreArea()
faults = []


def fault(text):
    faults.append(text)
    print(f"FAIL {text}")


# UTILIZATION
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
utilization = 100 * area / core.area()
low, high = (float(value) for value in settings.items("utilization_limits"))
print(f"utilization {utilization:.1f}% of a {microns(block, core.dx()):.2f} x {microns(block, core.dy()):.2f} um core")
if not low <= utilization <= high:
    fault(f"utilization {utilization:.1f}% is outside {low} to {high}%")

# SRAMS AND KEEP-OUTS
halo = units(block, settings.number("macro_halo"))
if len(macros) != 2:
    fault(f"{len(macros)} SRAMs, not 2")
for inst in macros:
    box = inst.getBBox()
    name = inst.getName()
    if inst.getOrient() != settings.text("macro_orient"):
        fault(f"{name} is {inst.getOrient()}, not {settings.text('macro_orient')}")
    if box.xMin() != core.xMin():
        fault(f"{name} is {microns(block, box.xMin() - core.xMin()):.3f} um off the west edge of the core")
    left, bottom = max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin())
    right, top = min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax())
    covered = [blockage.getBBox() for blockage in block.getBlockages() if blockage.getInstance() == inst]
    if not any(keepout.xMin() <= left and keepout.yMin() <= bottom and keepout.xMax() >= right and keepout.yMax() >= top
               for keepout in covered):
        fault(f"{name} has no placement keep-out of {settings.text('macro_halo')} um")
    for row in block.getRows():
        row_box = row.getBBox()
        if row_box.xMin() < right and left < row_box.xMax() and row_box.yMin() < top and bottom < row_box.yMax():
            fault(f"row {row.getName()} runs into the keep-out of {name}")
            break

# PINS
layer = settings.text("pin_layer")
groups = settings.items("pins_west") + [settings.text("clock_port")] + settings.items("pins_east")
placed = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if len(boxes) != 1:
        fault(f"pin {bterm.getName()} has {len(boxes)} shapes")
        continue
    box = boxes[0]
    if box.getTechLayer().getName() != layer or box.yMax() != die.yMax():
        fault(f"pin {bterm.getName()} is not on {layer} at the north edge")
    group = next((index for index, pattern in enumerate(groups) if fnmatch.fnmatchcase(bterm.getName(), pattern)), None)
    if group is None:
        fault(f"pin {bterm.getName()} is in no planned group")
        continue
    placed.append(((box.xMin() + box.xMax()) // 2, group, bterm.getName()))
placed.sort()
for (_, group, name), (_, next_group, next_name) in zip(placed, placed[1:]):
    if next_group < group:
        fault(f"pin {next_name} lies east of {name}, against the planned order")
clock = next((x for x, _, name in placed if name == settings.text("clock_port")), None)
middle = (die.xMin() + die.xMax()) // 2
if clock is None or abs(clock - middle) > units(block, 1.0):
    fault("clk is not within 1 um of the midpoint of the north edge")

# LAYERS
# The partition routes signals on M1 to M6, and M6 also carries its supply pins.
top = tech.findLayer(settings.text("max_routing_layer"))
if settings.text("max_routing_layer") != "M6":
    fault(f"the routing layer limit is {settings.text('max_routing_layer')}, not M6")
for net in block.getNets():
    boxes = [box for swire in net.getSWires() for box in swire.getWires() if not box.isVia()]
    if any(box.getTechLayer().getRoutingLevel() > top.getRoutingLevel() for box in boxes):
        fault(f"supply wires of {net.getName()} lie above {top.getName()}")
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer().getRoutingLevel() > top.getRoutingLevel():
                fault(f"pin {bterm.getName()} above {top.getName()}")


# SCAN CHAINS
flops = scan_flops(block, settings.text("scan_enable"))
chains = int(settings.text("scan_chains"))
stitched = [inst for inst in flops if inst.findITerm("SI").getNet() is not None]
if not stitched:
    print(f"scan chains not stitched yet, {len(flops)} scan flops")
else:
    lengths = []
    for index in range(chains):
        net, source = through_buffers(block.findBTerm(f"{settings.text('scan_out')}[{index}]").getNet())
        length = 0
        while source is not None and source.getMTerm().getName() == "QN" and length <= len(flops):
            length += 1
            net, source = through_buffers(source.getInst().findITerm("SI").getNet())
        start = [bterm.getName() for bterm in net.getBTerms()] if net is not None else []
        if start != [f"{settings.text('scan_in')}[{index}]"]:
            fault(f"chain {index} does not start at {settings.text('scan_in')}[{index}]")
        lengths.append(length)
    print(f"{chains} chains of {min(lengths)} to {max(lengths)} flops, {len(flops)} scan flops")
    if sum(lengths) != len(flops):
        fault(f"the chains hold {sum(lengths)} of {len(flops)} scan flops")
    if max(lengths) - min(lengths) > 1:
        fault(f"chain lengths range from {min(lengths)} to {max(lengths)}")

if faults:
    sys.exit(f"{len(faults)} floorplan or scan faults in {sys.argv[1]}")
print("floorplan and scan targets met")
