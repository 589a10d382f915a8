F7 and F8: smaller clock trees, and a hold ECO that keeps its wires
==================================================================

Clock tree size
---------------

F6 read 48.38% routed against the own band of 44 to 48%. Of the 2.2 points
that the back end adds to the placed partition, the clock tree took 1.5: 730
BUFx12 (170.3 um2) and 301 dummy-load inverters (18.0 um2) for 4,566
registers. The tree builder's log shows where they go. Each of the 20 group
clock gates drives 128 registers, too few for sink clustering, and the H-tree
below it is divided until a leaf region holds fewer than 15 sinks::

    [INFO CTS-0028]  Total number of sinks: 128.
     Level 4
        Sinks per sub-region: 8
    [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.
    [INFO CTS-0018]     Created 25 clock buffers.

A BUFx12 that drives 8 flops is far below its load limit. The leaf limit is a
parameter of the builder that its Tcl command does not reach, so the clock
tree stage now runs from Python (``scripts/flow_cts.py``), sets the limit
from ``cts_leaf_sinks`` in the partition's settings and then sources
``flow/common/cts.tcl`` as before. A limit of 20 gives leaves of 16 and 40
gives leaves of 32, since the builder halves the region at each level. Trees
were built on F6's placement and judged at global route, with the slew at the
registers' clock pins at TT, which sign-off holds to 60 ps (the global-route
estimate read 78.5 and 20.5 ps where extraction later read 77.0 and 20.4 ps):

===================  =======  ======  ======  ======  ======  ======  ======  ======
run                  F6                        F7                              F8
===================  =======  ======  ======  ======  ======  ======  ======  ======
registers a leaf     8        16      32      32      8       8       16      16
leaf buffer          BUFx12   BUFx12  BUFx12  BUFx12  BUFx4   BUFx6f  BUFx12  BUFx12
leaves split         none     none    none    none    none    none    none    18
dummy loads          301      212     180     none    none    none    none    none
tree buffers (um2)   170.3    96.3    75.3    75.1    166.1   152.9   96.3    100.5
clock pin slew, TT   20.5     59.1    73.9    78.5    29.9    21.8    60.9    35.2
setup skew, FF       153.7    160.7   160.5   157.3   162.4   153.2   160.7   160.7
setup WNS, SS (ps)   +7.7     +3.2    +5.8    +3.2    +4.5    +1.0    +0.3    +8.0
hold buffers         699      780     941     955     830     691     775     787
utilization          48.38%   48.04%  47.78%  47.48%  48.27%  48.01%  47.59%  47.63%
===================  =======  ======  ======  ======  ======  ======  ======  ======

F7 went on with leaves of 32 and no dummy loads, and routed clean at 47.50%
(setup +19.7 ps at SS, hold +12.2 ps at FF, 983 hold buffers). Its summary
showed a clock slew of 156 ps at a leaf buffer's input, and sign-off's clocks
check then failed on the register pins::

    FAIL  clocks       8 of 10 items passed, 147 s
            fail slew/func/TT: 77.029 ps (at most 60), bin_values[1749]_reg/CLK; 40 of 4533 pins over

The leaf that drives that pin holds 45 registers in a region 31 um tall. The
H-tree halves regions, not sink counts, so a leaf in a dense region holds far
more registers than the limit. Its driver slew was 33 ps, so the wire, not
the buffer, sets the slew, and a smaller or larger leaf buffer does not cure
it. Leaves of 16 have the same fault on two leaves of 24 and 27 registers (54
and 61 ps). Smaller leaf buffers on leaves of 8 save too little, since the
builder then adds more of them, and ``repair_timing -recover_power`` on
F6's global route saved only 6 um2.

F8 takes leaves of 16 and splits every leaf of more than 21 registers after
the tree is built: a second BUFx12 on the same input takes the half of the
registers along the longer side, placed at their centroid. That added 18
buffers, brought every clock pin under 36 ps at TT and gave the best setup of
the set. The skew at FF is 7 ps above F6's and hold repair adds about 90
buffers, which the 0.75 points gained pay for.

Hold ECO that keeps its wires
-----------------------------

The hold ECO had removed every signal wire and routed the partition again,
because the router met about 340,000 markers in its first pass whenever the
old wires were kept (``f5_fold_spread.rst``). The finish stage already wrote
the cause in a comment: extraction drops the router's patches from the
database. The ECO extracted the routed database and then routed it in the same
session, so every patch was gone and every kept wire broke the minimum area
rule again. The late change's ECO started from the final database, written
before extraction, and kept its wires.

Extraction now runs in a session of its own (``ECO_STEP=extract``), and the
repair session reads the SPEF that it writes. Only nets that are new, that
gained or lost a pin, or that reach a new or resized cell lose their wires.
On a copy of F6's routed database, with a hold margin of 14 ps (11 buffers,
22 nets) at 4 threads, and in F7 itself (28 buffers, 56 nets) at 6 threads,
against F6's own ECO (5 buffers, every wire removed) at 6 threads:

==============================  =============  ==============  ==============
figure                          F6, all wires  F6 copy         F7
==============================  =============  ==============  ==============
markers after the first pass    8,336          209             256
passes to 0 markers             5              4               3
detailed routing (minutes)      37             35 (4 threads)  26
setup at SS, routed (ps)        +29.2          +29.2           +19.7
setup at SS after the ECO (ps)  +28.5          +29.2           +19.7
hold at FF after the ECO (ps)   +10.3          +9.8            +12.2
==============================  =============  ==============  ==============

Each pass still visits the whole partition, so the router saves only about a
third of its time. What the ECO gains is that no other net moves, so the
routed setup slack is kept to the tenth of a picosecond.

F8
--

``make fold-final fold-views`` at 6 threads from synthesis (commit 09e2865;
the leaf settings are in the partition's settings file, which every stage
reads). Global route gave setup +8.0 ps and hold +15.0 ps, as in the trial.
Routing ended with 0 markers at setup +20.6 ps and hold +6.2 ps, and the hold
ECO added 4 buffers and routed their 8 nets in four passes (217, 195, 1 and 0
markers).

==============================  ============  ============
figure                          F6            F8
==============================  ============  ============
setup at SS, func               +28.5 ps      +20.8 ps
hold at FF, func and shift      +10.3 ps      +12.1, +13.0 ps
clock pins, worst slew at TT    20.4 ps       33.9 ps
cell area (sign-off)            4,231.5 um2   4,144.0 um2
power on the workload           16.14 mW      15.74 mW
hold buffers                    704           791
  port paths                    345           427
  scan hops                     80            69
  functional paths              279           295
utilization, routed             48.38%        47.63%
==============================  ============  ============

``signoff run signoff/ppm_fold.toml --record`` gave SIGNOFF PASS with 28
checks and renewed the partition's figures in ``runs/signoff.csv``. Setup at
SS is 7.7 ps below F6's: the worst path is the one named above, from a gated
group's ``dump_reg`` to ``bin_values`` on the engine tree, whose skew the
larger leaves widen. The worst slew in the tree is 60.6 ps at SS at a leaf
buffer's input (``clkbuf_leaf_48_engine_clk/A``), 0.6 ps above the
builder's target of 60 ps, which holds only inside the tree. The late
change (E4) and the top (S7) are built on F8.

The routed partition is in ``images/f8_fold_routed.png``, drawn from the GDS
with its fill. ``make scan-sim LEVEL=ppm_fold`` on F8 passed (12 chains of
377 and 378 flops, 634 shift cycles), and on E4 as well (4,512 flops in 12
chains). The four-state run needs the top's netlist as well and was not run
on F8.

E4, the late change on F8
-------------------------

``make eco-cases fold-eco-late fold-eco-late-views`` at 4 threads on F8
(commit eeeffd7): 114 cells added, 225 removed, 11 resized, 1 moved and 78
rewired (``build/eco_layout/reports/7_changes.txt``). Setup at SS +20.4 ps,
hold at FF +9.8 ps, routed utilization 47.50%. ``signoff run
signoff/ppm_fold_eco.toml --record`` gave SIGNOFF PASS with 29 checks.
