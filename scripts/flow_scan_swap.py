import sys

import odb

from flow_settings import config, open_block, save

settings = config()
database, block = open_block(sys.argv[1])
flop_map = settings.pairs("scan_flop_map")
masters = {master.getName(): master for library in database.getLibs() for master in library.getMasters()}
enable = block.findBTerm(settings.text("scan_enable")).getNet()

# SWAP
# ASAP7 has no working scan_replace, so each plain flop is rebuilt as its scan twin under the same name.
# SDFH has the same QN polarity as DFFHQN, so the function is unchanged.
swapped = {}
for inst in list(block.getInsts()):
    name = inst.getMaster().getName()
    base, separator, suffix = name.partition("_")
    if base not in flop_map:
        continue
    target = masters[flop_map[base] + separator + suffix]
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    instance_name = inst.getName()
    odb.dbInst_destroy(inst)
    scan_flop = odb.dbInst_create(block, target, instance_name)
    for pin, net in nets.items():
        scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(enable)
    swapped[name] = swapped.get(name, 0) + 1

# Flops without a scan twin would break the chains.
left = sorted({inst.getMaster().getName() for inst in block.getInsts()
               if inst.getMaster().getName().startswith(("DFF", "DHL", "DLL"))})
for name, count in sorted(swapped.items()):
    print(f"swapped {count} {name}")
if left:
    sys.exit(f"flops without a scan twin: {' '.join(left)}")

save(database, sys.argv[2])
