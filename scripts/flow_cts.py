"""Clock tree stage: runs flow/common/cts.tcl after setting the H-tree's leaf fanout.

The tree builder divides each clock net's sink region until a leaf region holds fewer sinks than its
leaf limit (15 by default), and its Tcl command has no option for that limit. With 15, each clock gate's
128 registers got 16 leaf buffers of 8 registers and 25 BUFx12 in all. The limit is set here from
cts_leaf_sinks in the level's configuration, through the builder's own parameters, before the Tcl stage
runs in the same session.

Environment: FLOW_CONFIG and everything flow/common/cts.tcl reads.
"""
import os
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)


def tcl(command):
    """Evaluates a Tcl command and returns its result; an error in it stops the stage."""
    result = design.evalTclString(
        "if {[catch {%s} ::flow_cts_result]} {set ::flow_cts_result \"ERROR $::flow_cts_result\"} "
        "else {set ::flow_cts_result \"OK $::flow_cts_result\"}" % command)
    status, _, text = result.partition(" ")
    if status != "OK":
        print(f"[ERROR FLOW-CTS] {command}: {text}", flush=True)
        sys.exit(1)
    return text


tcl(f"source {os.environ['FLOW_CONFIG']}")
leaf_sinks = int(tcl("set cts_leaf_sinks"))
parameters = design.getTritonCts().getParms()
parameters.setNumMaxLeafSinks(leaf_sinks)
print(f"[INFO FLOW-CTS] H-tree leaf limit set to {parameters.getNumMaxLeafSinks()} sinks", flush=True)
tcl("source flow/common/cts.tcl")
sys.exit(0)
