Run S15: the top with the secondary's symbol start
==================================================

Commit 0929ea5 changes the top's RTL after freeze (design review DR24): a beat
that passes the end of data beat 0 starts the aligner's symbol also where a +1
slip makes it complete data beat 1. The partition, its late change and the flow
are unchanged, so the top is built again on F13's views and signed off with F13
and E10 (record ``s14_sync_acquisition.rst``).

S15 ran in the build folder of S14 (a clone of main moved forward to 0929ea5,
whose partition databases are F13's and E10's by md5), 8 threads a stage,
from 02:03 to 04:07 UTC on 2026-12-30. S14's top databases were copied aside
first.

Stages
------

=====================  ==================================  ===========================
stage                  setup / hold (ps)                   database (md5, first 8)
=====================  ==================================  ===========================
placement              +37.1 / not read                    ``3_scan`` 000cf488
tree stage             -1.2 / +10.0                        ``4_cts`` 8a5e7e3a
global route           +2.7 / +6.0                         ``5_1_grt`` e7c8aed8
detailed route         0 markers, 33 min                   ``5_route`` 566edf71
hold ECO               +15.1 / -3.2 before, +12.7 / +4.2   ``final`` c8eb1c76
=====================  ==================================  ===========================

Placement and the tree stage read the flow's constraints on the partition's
budget views; from global route on the slacks are the worst of both modes at
SS (setup) and FF (hold). The tree stage ended 1.2 ps short of setup at SS on
``u_fold0/slot_wrap`` (from ``input_wrap[0]_reg`` over three buffers to the
partition pin, against the pin's budget). Global route's repair took it to
+2.7 ps, and the extracted wires gave +15.1 ps.

The tree stage's feed-through step balanced the twelve scan inputs into
``u_fold0`` in two passes: each port buffer went from BUFx2 to BUFx4, with no
delay cell, leaving +73.6 to +107.2 ps of setup and +26.8 to +56.7 ps of hold
at SS on the global route of that pass (``reports/4_cts_feedthroughs.txt``). On
extracted wires before the hold ECO they read +102.8 to +127.7 ps of setup at
SS and hold of -0.9 to +22.5 ps at SS and -1.2 to +20.5 ps at FF, the worst on
``scan_in[1]``, which the hold ECO repaired.

The hold ECO read setup +15.1 ps at SS and hold -3.2 ps at FF on the routed,
extracted wires, and the threshold swap for setup changed nothing. Its repair
added 8 hold buffers in mode ``func`` and 5 in mode ``shift`` (hold -4.6 ps
there) and one buffer for slew, 14 cells on 27 nets. Round 1 of its route
stopped on DRT-1231 after 1,169 s (markers 479 and 362 by pass) at the scan
inputs of ``g_report[1].u_report.words[55]_reg`` and
``g_report[2].u_report.words[48]_reg``; round 2 removed those two nets' wires
as well and routed with 0 markers in 1,373 s. The second pass read setup +12.7
ps and hold +4.2 ps and changed nothing. The final report
(``reports/6_summary.txt``):

======  =======  ==========  =========
mode    corner   setup (ps)  hold (ps)
======  =======  ==========  =========
func    slow     +12.7       +11.9
func    fast     +103.8      +4.2
shift   slow     (9,106)     +9.1
shift   fast     (9,195)     +4.2
======  =======  ==========  =========

S15 has 1,000 hold buffers (``scripts/hold_buffer_classes.py``): 603 on
functional paths, 177 on port paths, 137 on scan hops between clock nets and
83 on paths into the partitions. S14 had 981 (597, 245, 96 and 43).

Sign-off
--------

The sign-offs ran in the same build folder, started from the checkout of main
(so that the lock check compares with the lock) with ``build`` pointing at it.

* ``ppm_sync`` with ``--release`` (04:11 to 04:44 UTC): 29 checks pass and
  levels fails: "ppm_fold: build/signoff/ppm_fold/report.json says PASS, but
  changed since: rtl/sync_alignment.sv". The partition's bench runs through the
  top, so its own sign-off reads the top's RTL, and that run predates 0929ea5.
* ``ppm_sync_eco`` with ``--release`` (04:13 to 04:45): rtl fails as well,
  267 of 4,237 registers' next states differing from the RTL
  (``u_input.u_alignment.synced[0]`` among them). ``make sync-eco-late`` had
  built the changed top's GDS, but the patched copy of the RTL under
  ``build/eco`` and its cases were S14's: only ``signoff-eco-fold`` made them
  again. ``signoff-eco-sync`` now makes ``eco-rtl`` and ``eco-cases`` itself.
* With ``make eco-rtl eco-cases`` run and both partition configurations
  signed off again in this folder, all four runs with ``--release`` pass:

==================  ==================  ========================================
configuration       verdict             figures
==================  ==================  ========================================
``ppm_fold``        SIGNOFF PASS, 29    F13: setup +29.6 ps, hold +7.7 ps, 15.82 mW
``ppm_fold_eco``    SIGNOFF PASS, 30    E10: setup +29.6 ps, hold +7.6 ps, 15.82 mW
``ppm_sync``        SIGNOFF PASS, 30    setup +12.7 ps at SS, hold +5.4 ps at FF
                                        and +17.9 ps at SS, 85.83 mW
``ppm_sync_eco``    SIGNOFF PASS, 30    the same slacks, 85.80 mW
==================  ==================  ========================================

The top has 24,410 synthesized cells (24,321 in S14), 3,930.0 um2 of cells
and 218,723 um of wire. Coverage of the closed top is 99.83% of lines and
99.77% of branches, and its one surviving mutant is 95, as before. The
changed top reads 100% and 99.31%, and three of its drawn mutants survive:
95, 1 (``u_picker.merge_high_over_second`` stuck at 0) and 97
(``u_fold3.u_search.energy_valid`` stuck at 1 in the guard search); its bar
is met (96.7% of all, 90% of control mutants) and the two new survivors are
listed open. The record check passed against the figures of S12. Runs with
``--record`` (``ppm_sync`` 05:34 to 06:05, ``ppm_sync_eco`` 06:10 to 06:41) then wrote S15's
figures to ``runs/signoff.csv``.

Own checks
----------

In the same build folder, on S15 with F13 (closed) and with E10 (changed):

=====================================  ====================================  ====================================
check                                  closed (F13, S15)                     changed (E10, S15)
=====================================  ====================================  ====================================
``make -k targets``                    every item passes                     every item passes
flat setup at SS                       +12.7 ps                              +12.7 ps
flat hold at SS, at FF                 +18.6 ps, +5.4 ps                     +18.6 ps, +5.4 ps
clock offset, partitions against top   +0.2 ps at SS, -3.0 ps at FF          -0.1 ps at SS, -3.3 ps at FF
partition utilization, routed          47.48%                                47.34%
SLVT share, partition and top          0%, 1.13% (298 cells)                 0%, 1.13%
IR drop, both levels summed            1.655% VDD, 1.595% VSS                1.655% VDD, 1.595% VSS
partition view against flat            safe at SS and FF                     safe at SS and FF
port budgets, four placements          every pin within its budget           every pin within its budget
four-state run                         pass on the RTL and both netlists     pass on both netlists
scan shift simulation                  12 chains of 1,866 flops, 0 of 256    12 chains of 1,825 to 1,866 flops,
                                       bits wrong on each                    0 of 256 bits wrong on each
=====================================  ====================================  ====================================

The partition alone shifts its 12 chains of 377 and 378 flops (``make scan-sim
LEVEL=ppm_fold`` on F13). ``make -j2 views`` built the hand-off sets of S15
(04:59 to 05:41 UTC); the partition's sets, whose inputs did not change, were
kept. All 12 top SDCs agree with the committed ones within 0.002 ps on 322
slacks each. The worst budget figures are in the integration note.

Clean checkout
--------------

A clean checkout of 0929ea5 with an empty HOME (``make -k -j2 signoff``,
started 02:09 UTC, niced below S15's runs) rebuilt the partition as F13 by md5
through ``final.odb`` and gave SIGNOFF PASS for ``ppm_fold`` (28 checks; the
lock check is N/A there, outside the project's folder) and ``ppm_fold_eco``
(29 checks). Its top repeated S15's ``3_scan``, ``4_cts``, ``5_1_grt`` and
``5_route`` by md5, and its hold ECO read S15's figures on extracted wires
(setup +15.1 ps, hold -3.2 ps) and stopped its first route round on the same
DRT-1231. Its top's sign-off had not started when this record was written.

CI (``.ci/run`` with an empty HOME, 8 threads) passed in 691 s on a clone of
0929ea5 beside ``../shared``, whose lock check passed.

.. image:: images/s15_sync_routed.png

S15 on F13, M3 to M7 (``scripts/layout_picture.py`` on ``final.gds``).
