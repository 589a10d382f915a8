import sys

import odb

from flow_settings import Settings

ASPECT = 1.5
ASPECT_TOLERANCE = 0.05
MARGIN = 2.0
CHANNEL = 12.0
PIN_WINDOW = 5.0
CORNER_SLACK = 3.0      # SRAM from the core's north-east corner, um
TOP_LAYER = "M7"

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def um(value):
    return value / dbu


db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

# OUTLINE
aspect = die.dx() / die.dy()
check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
      f"die {um(die.dx()):.2f} x {um(die.dy()):.2f} um, aspect {aspect:.3f}")

# PARTITIONS
folds = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == "ppm_fold"}
check(sorted(folds) == ["u_fold0", "u_fold1", "u_fold2", "u_fold3"], f"partitions {sorted(folds)}")
if len(folds) != 4:
    sys.exit(f"{len(failures)} floorplan checks failed")
box = {name: inst.getBBox() for name, inst in folds.items()}
planned = {"u_fold0": "R0", "u_fold1": "MX", "u_fold2": "R0", "u_fold3": "MX"}
for name, orient in planned.items():
    check(folds[name].getOrient() == orient, f"{name} is {folds[name].getOrient()}, planned {orient}")
check(box["u_fold0"].xMax() <= box["u_fold2"].xMin() and box["u_fold1"].xMax() <= box["u_fold3"].xMin(),
      "u_fold0 and u_fold1 west of u_fold2 and u_fold3")
check(box["u_fold0"].yMax() <= box["u_fold1"].yMin() and box["u_fold2"].yMax() <= box["u_fold3"].yMin(),
      "u_fold0 and u_fold2 south of u_fold1 and u_fold3")

# CHANNELS
vertical = [um(box["u_fold2"].xMin() - box["u_fold0"].xMax()), um(box["u_fold3"].xMin() - box["u_fold1"].xMax())]
horizontal = [um(box["u_fold1"].yMin() - box["u_fold0"].yMax()), um(box["u_fold3"].yMin() - box["u_fold2"].yMax())]
for width in vertical + horizontal:
    check(0 < width <= CHANNEL, f"channel {width:.3f} um")

# MARGIN
sram = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_256x256"]
check(len(sram) == 1, f"{len(sram)} fold SRAM")
edges = [core] + [inst.getBBox() for inst in folds.values()] + [inst.getBBox() for inst in sram]
gap = min(min(b.xMin() - die.xMin(), b.yMin() - die.yMin(), die.xMax() - b.xMax(), die.yMax() - b.yMax()) for b in edges)
check(um(gap) >= MARGIN, f"margin {um(gap):.3f} um")
for inst in folds.values():
    inside = core.xMin() <= inst.getBBox().xMin() and inst.getBBox().xMax() <= core.xMax()
    inside = inside and core.yMin() <= inst.getBBox().yMin() and inst.getBBox().yMax() <= core.yMax()
    check(inside, f"{inst.getName()} inside the core")

# FOLD SRAM
if len(sram) == 1:
    sram_box = sram[0].getBBox()
    check(sram[0].getOrient() == "R0", f"fold SRAM is {sram[0].getOrient()}")
    corner = max(um(core.xMax() - sram_box.xMax()), um(core.yMax() - sram_box.yMax()))
    check(corner <= CORNER_SLACK, f"fold SRAM {corner:.3f} um from the north-east corner of the core")

# PINS
centre = (box["u_fold0"].yMax() + box["u_fold1"].yMin()) / 2
south_half = (die.yMin() + die.yMax()) / 2
top_level = tech.findLayer(TOP_LAYER).getRoutingLevel()
misplaced = {"west window": [], "west edge": [], "east south half": [], "east edge": [], "layer": []}
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    name = term.getName()
    pins = term.getBPins()
    if not pins:
        check(False, f"{name} has no pin")
        continue
    shape = pins[0].getBoxes()[0]
    y = (shape.yMin() + shape.yMax()) / 2
    west = shape.xMin() == die.xMin()
    east = shape.xMax() == die.xMax()
    if shape.getTechLayer().getRoutingLevel() > top_level:
        misplaced["layer"].append(name)
    if name.startswith("in_") or name == "clk":
        if not west or abs(y - centre) > PIN_WINDOW * dbu:
            misplaced["west window"].append(name)
    elif name.startswith("scan_in") or name in ("rst_n", "scan_en"):
        if not west:
            misplaced["west edge"].append(name)
    elif name.startswith("out_"):
        if not east or y >= south_half:
            misplaced["east south half"].append(name)
    elif name.startswith("scan_out"):
        if not east:
            misplaced["east edge"].append(name)
for group, names in misplaced.items():
    check(not names, f"pins {group}" + (f": {' '.join(names[:8])}" if names else ""))

# ROUTING LAYERS
settings = Settings("flow/ppm_sync/config.tcl")
check(settings.text("max_routing_layer") == TOP_LAYER,
      f"flow signal layer limit {settings.text('max_routing_layer')}, planned {TOP_LAYER}")
top = block.getMaxRoutingLayer()
check(0 < top <= top_level, f"highest signal routing layer {top}, limit {TOP_LAYER} ({top_level})")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    for shape in wire.getShapes():
        level = shape.getTechLayer().getRoutingLevel()
        if level > top_level:
            check(False, f"{net.getName()} routed on {shape.getTechLayer().getName()}")
            break

print(f"{len(failures)} floorplan checks failed" if failures else "floorplan checks passed")
sys.exit(1 if failures else 0)
