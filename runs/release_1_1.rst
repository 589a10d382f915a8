Release 1.1: main from a clean checkout
=======================================

``make -k -j2 signoff`` on a fresh clone of commit 28f5dcf (partition F8, top
S7, late change E4), with an empty HOME and ``build/`` made by the run, from
11:33 to 16:03 UTC on 2026-12-27, exit status 0. The lines that decide are in
``excerpts/clean_release_1.1.txt``.

==============================  ===========================================
step                            result
==============================  ===========================================
partition, to its views         F8's database and views byte for byte
                                (``final.odb``, LEF, the three Liberty views
                                and the insertion files)
``ppm_fold`` sign-off           SIGNOFF PASS, 28 checks, record check 17 of
                                17 against ``runs/signoff.csv``
changed partition (E4)          E4's database and views byte for byte
``ppm_fold_eco`` sign-off       SIGNOFF PASS, 29 checks
top, to GDS                     a database other than S7's (below), named S8
``ppm_sync`` sign-off           SIGNOFF PASS, 29 checks
changed top                     S8's database with E4 (``make sync-eco-late``)
``ppm_sync_eco`` sign-off       SIGNOFF PASS, 29 checks
own checks of both designs      every one passes (below)
==============================  ===========================================

The top is not S7
-----------------

The top's stages gave S7's databases byte for byte up to the clock tree's
balance (``4_cts_2_balanced.odb``). The tree stage's last placement step,
``optimize_mirroring``, then mirrored 9,518 cells where S7's had mirrored
9,519, from the same inputs. A dump of every instance's master, place and
orientation and of every net's pins shows one difference: ``_28188_``
(OA211x2, on a net of ``u_fold_sram.port_data[14]_reg``) is ``MX`` in the
clean checkout and ``R180`` in S7. From there global and detailed routing
differ, and so does the hold ECO.

Scratch runs of the same stage on the same ``3_scan.odb`` at 8 threads
repeat it: of four runs, one gave ``MX`` and three ``R180``, with logs that
differ only in the count of mirrored cells. The same legalisation and
mirroring run four times in a session of their own, from the repaired
database before them, gave ``MX`` each time. So the step's choice for this
cell does not follow from its inputs alone; why was not traced. The
partition's stages, which run the same step, repeated byte for byte.

=================================  ==========  ==========
figure                             S7          S8
=================================  ==========  ==========
setup at SS, routed, extracted     +31.9 ps    +35.5 ps
hold at FF, routed, extracted      -1.4 ps     -0.6 ps
hold ECO cells, nets               19, 34      10, 18
markers, every net routed again    see below   see below
placed cells                       26,360      26,351
hold buffers                       1,081       1,072
setup at SS (sign-off)             +34.1 ps    +34.8 ps
hold at FF (sign-off)              +3.7 ps     +1.3 ps
hold at SS (sign-off)              +1.3 ps     +6.0 ps
power on the workload              84.7 mW     84.7 mW
=================================  ==========  ==========

When the ECO routed every signal net again, S7 read 8,820, 1,176, 854, 16,
3, 3 and 0 markers in its passes, and S8 8,834, 1,075, 715, 25 and 0.

S8's 1,072 hold buffers (``scripts/hold_buffer_classes.py``) are 705 on
functional paths, 210 on port paths, 108 on scan hops between clock nets, 49
on partition paths and none at an SRAM.

Own checks
----------

Each sign-off's record check compared the run's figures with
``runs/signoff.csv`` (2% of each figure, 2% of the period for a slack) and
passed 17 of 17 items at every level; the file keeps S7's figures for the
top. The lock check is not applicable in the clone, whose parent folder holds
no locked limits; ``signoff lock`` on a checkout of 28f5dcf beside them gave
LOCK PASS.

================================  =====================  =====================
own check                         closed (F8, S8)        changed (E4, S8)
================================  =====================  =====================
partition utilization, routed     47.63%                 47.50%
SLVT share                        partition 0%,          the same
                                  top 1.50% (395)
outline and channels              1.500; 11.88 and       the same
                                  11.97 um
IR drop, both levels summed       1.649% VDD,            1.650% VDD,
                                  1.589% VSS             1.589% VSS
view against flat partition       safe at SS and FF      safe at SS and FF
flat setup at SS, both modes      +22.8 ps               +22.4 ps
flat hold at SS, FF               +3.2 ps, +1.3 ps       +3.2 ps, +1.3 ps
clock offset, partitions to top   +2.7 ps SS, -2.6 FF    +2.8 ps SS, -2.5 FF
scan shift simulation             partition 12 chains    partition 4,512 flops
                                  of 377 and 378; top    in 12 chains; top
                                  1,857 to 1,862         1,830 to 1,862
four-state run                    RTL and both sign-off  both sign-off
                                  netlists: pass         netlists: pass
================================  =====================  =====================

Every check is a make target of its own, run by ``make signoff`` whether or
not an earlier one failed; none failed. The flat timing reads one SPEF joined
at the partition ports, in modes ``func`` and ``shift``, at SS and FF, and
found every loaded net annotated. ``make -j2 views`` then built the four
hand-off sets in the same checkout (15:45 to 16:17 UTC, exit status 0); each of the
24 hand-off SDCs agreed with the committed SDC on the layout within 0.002 ps.

Not done
--------

* The top's tree stage does not repeat exactly (above). The release's top is
  S8, the checkout's own result, signed off as built.
* Hold at FF on S8 is +1.3 ps (sign-off and flat timing), on three
  register-to-register paths, among them a scan hop into
  ``u_pipeline.g_aligner[0].u_aligner.current[0]_reg/SI``; the ECO's
  margin is 3 ps on the wires before its final route.
* ``runs/signoff.csv`` was not renewed for S8.
