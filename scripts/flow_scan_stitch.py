import sys

import odb

from flow_settings import config, open_block, save, scan_flops

settings = config()
database, block = open_block(sys.argv[1])
chains = int(settings.text("scan_chains"))


def port(name, index):
    bterm = block.findBTerm(f"{name}[{index}]")
    if bterm is None:
        sys.exit(f"no port {name}[{index}]")
    return bterm


def output_net(iterm):
    if iterm.getNet() is None:
        net = odb.dbNet_create(block, f"scan_{iterm.getInst().getName()}_{iterm.getMTerm().getName()}")
        iterm.connect(net)
    return iterm.getNet()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# FLOPS
# Scan flops whose enable comes from the scan enable port; spare flops have theirs tied and stay out.
flops = scan_flops(block, settings.text("scan_enable"))
if not flops:
    sys.exit("no scan flops on the scan enable port")
if any(not inst.isPlaced() for inst in flops):
    sys.exit("stitching needs a placed design")
for inst in flops:
    if inst.findITerm("SI").getNet() is not None:
        sys.exit(f"{inst.getName()} is already stitched")

# ORDER
# The core is cut into one vertical slice a chain, with equal flop counts. Each chain runs south through the
# west half of its slice and back north through the east half, so both ends lie near the pins on the north edge.
flops.sort(key=lambda inst: (centre(inst)[0], inst.getName()))
orders = []
for index in range(chains):
    part = flops[len(flops) * index // chains:len(flops) * (index + 1) // chains]
    middle = len(part) // 2
    down = sorted(part[:middle], key=lambda inst: -centre(inst)[1])
    up = sorted(part[middle:], key=lambda inst: centre(inst)[1])
    orders.append(down + up)

# STITCH
scan_in = settings.text("scan_in")
scan_out = settings.text("scan_out")
for index, order in enumerate(orders):
    source = port(scan_in, index)
    if source.getNet() is None:
        source.connect(odb.dbNet_create(block, source.getName()))
    net = source.getNet()
    for inst in order:
        inst.findITerm("SI").connect(net)
        net = output_net(inst.findITerm("QN"))

    # The scan output is tied low in the RTL. The port moves from the tie net to the chain's last flop.
    sink = port(scan_out, index)
    tie_net = sink.getNet()
    sink.disconnect()
    sink.connect(net)
    if tie_net is not None and not tie_net.getBTerms() and len(list(tie_net.getITerms())) == 1:
        tie = tie_net.getITerms()[0].getInst()
        odb.dbNet_destroy(tie_net)
        odb.dbInst_destroy(tie)
    print(f"chain {index}: {len(order)} flops, {order[0].getName()} to {order[-1].getName()}")

save(database, sys.argv[2])
