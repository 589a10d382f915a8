F9: the partition closed against its port budgets
=================================================

``make fold-views`` at 6 threads from commit 7e78eb4's content (the budgets
of run B1 in both partition SDCs), in a build of its own, from 20:14 to
22:49 UTC on 2026-12-27. Synthesis and the floorplan came out as F8's
(``1_synth.v``, ``2_floorplan.odb``); global placement is timing driven and
parted from there.

===============================  ===========  ===========
figure                           F8           F9
===============================  ===========  ===========
setup at SS, global route        +8.0 ps      +6.2 ps
hold at FF, global route         +15.0 ps     +15.1 ps
markers, detailed route          0            0
setup, routed and extracted      +20.6 ps     +27.8 ps
hold, routed and extracted       +6.2 ps      -10.6 ps
cells added by the hold ECO      4            24
setup at SS, sign-off            +20.8 ps     +28.9 ps
hold at FF, sign-off             +12.1 ps     +2.7 ps
hold at SS, sign-off             +34.5 ps     +32.5 ps
routed utilization (own check)   47.63%       47.46%
power on the workload            15.73 mW     15.72 mW
===============================  ===========  ===========

The hold misses after routing are the outputs, whose minimums are now -65
and -75 ps, and the ECO buffered them. Routing the 48 changed nets stopped
once on DRT-1231 (``g_group[0].u_group.g_bin[2].hit_reg/SI``), was run again
in the same session and ended with 177 markers, so the stage routed every
signal net again in a session of its own (0 markers). Sign-off first ran
before the partition's GDS was written and failed ``drc`` and ``lvs`` on
the missing file; with the GDS it gave::

    SIGNOFF PASS ppm_fold: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with the record check (17 items) within ``runs/signoff.csv``. FF hold is
9.4 ps lower than F8's, on the output paths that the new minimums hold
longer.

The ECO stage was changed while F9 was built (commit 259bbe6), with the
partition's path kept. F8's ECO, run again with the new stage, gave its
``5_3_eco.odb`` byte for byte. A rerun of F9's ECO with it was started and
stopped after 45 minutes to free the machine for the top, so F9 has not
been made with the committed stage.

E5: the late change on F9
-------------------------

``make eco-cases fold-eco-late fold-eco-late-views`` at 4 threads. The
patched database routed its touched nets in two attempts, the first ending
on DRT-1231 and the second, in the same session, at 264 markers from its
fifth pass to its 64th::

    late change detailed route: 264 markers after 2 attempts
    Error: route.tcl, 44 264 routing markers remain after the late change

Of the 264 markers, 193 are metal spacing and 170 name VDD or VSS; the
nets most often named are clock nets of the groups' trees
(``clknet_0_g_group[1].u_group.group_clk`` and others) and three signal
nets. That is the pattern that the top's first ECO of S7 showed, where a
second ``detailed_route`` in one session went on from the router's state
of the first. A second make of the same targets was started by mistake
while the first routed, and stopped after 2.5 minutes before it wrote any
database, but it overwrote the first attempt's log. E4 on F8 had routed in
one attempt to 0 markers.

A scratch run then tested the cure: the patched database loaded in a fresh
session, the wires of ``_00200_`` (the net behind the first attempt's
DRT-1231) removed, and one ``detailed_route`` with the stage's settings at
4 threads. It routed clean in 37 minutes::

    markers by pass: 1190, 319, 276, 3, 1, 1, 0
    fresh session: 0 markers

So the 264 markers came from the second route in one session, as at the
top.

E6: the late change on F9, one route a session
----------------------------------------------

``flow/ppm_fold_eco/route.tcl`` now routes once a session. An attempt that
stops on DRT-1231 writes the nets behind it to
``reports/7_2_route_removed.txt`` and exits with status 2, and the make
rule starts the next attempt from the patched database, which removes those
nets' wires first. ``make fold-eco-late fold-eco-late-views`` at 4 threads
with the route and view stages of commit ccc7511 (started 02:00 UTC on
2026-12-28) gave the lines below. Markers are the router's count at the end
of each pass::

    attempt 1: Pin g_group\[0\].u_group.g_bin\[2\].hit_reg/SI does not have access point, so the wires of _00200_ are removed in the next attempt
    attempt 2: wires of 1 kept nets removed: _00200_
    late change detailed route: 0 markers in attempt 2

=======  ==============  ===========================  ======
attempt  wires removed   markers by pass              wall
=======  ==============  ===========================  ======
1        none            1189, 319, then DRT-1231     1612 s
2        ``_00200_``     1190, 319, 276, 3, 1, 1, 0   2239 s
=======  ==============  ===========================  ======

The second attempt repeats the scratch run pass for pass. The views
followed, and ``signoff run signoff/ppm_fold_eco.toml -j 4`` gave::

    SIGNOFF PASS ppm_fold_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

================================  ==========  ==========
figure                            E4 (on F8)  E6 (on F9)
================================  ==========  ==========
setup at SS                       +20.4 ps    +27.7 ps
hold at FF                        +9.8 ps     +3.8 ps
cell area                         4,128.4     4,107.8
wire length                       177,620 um  177,910 um
power                             15.74 mW    15.72 mW
================================  ==========  ==========

The record check (17 items) passed within ``runs/signoff.csv``, whose
changed-partition rows are still E4's.
