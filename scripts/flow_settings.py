import json
import os
import subprocess

import odb

READER = r"""
package require json::write
set before [info vars]
source [lindex $argv 0]
set fields {}
foreach name [lsort [info vars]] {
    if {$name in $before || [array exists $name]} continue
    set items [lmap item [set $name] {json::write string $item}]
    lappend fields $name [json::write array {*}$items]
}
puts [json::write object {*}$fields]
"""


class Settings:
    def __init__(self, path):
        self.path = path
        result = subprocess.run(
            ["tclsh", "/dev/stdin", path], input=READER, text=True,
            capture_output=True, check=True)
        self.values = json.loads(result.stdout)

    def items(self, name):
        if name not in self.values:
            raise KeyError(f"{self.path} sets no {name}")
        return self.values[name]

    def text(self, name):
        return " ".join(self.items(name))

    def number(self, name):
        return float(self.text(name))

    def pairs(self, name):
        values = self.items(name)
        return dict(zip(values[0::2], values[1::2]))


def config():
    return Settings(os.environ.get("FLOW_CONFIG", "flow/ppm_fold/config.tcl"))


def open_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def save(database, path):
    odb.write_db(database, path)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def units(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def is_supply(iterm):
    return iterm.getSigType() in ("POWER", "GROUND")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(net):
    source = driver(net) if net is not None else None
    while source is not None and source.getInst().getMaster().getName().startswith("BUF"):
        net = source.getInst().findITerm("A").getNet()
        source = driver(net)
    return net, source


def scan_flops(block, enable_port):
    """Flops whose scan enable comes from the port, through the buffers that repair adds."""
    enable = block.findBTerm(enable_port).getNet()
    flops = []
    for inst in block.getInsts():
        pin = inst.findITerm("SE")
        if inst.findITerm("SI") is None or pin.getNet() is None:
            continue
        if through_buffers(pin.getNet())[0] == enable:
            flops.append(inst)
    return flops
