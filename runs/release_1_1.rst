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

Figures of release 1.1 against release 1.0
-------------------------------------------

The release's figures and its comparison with release 1.0, as the README gave them while release 1.1
was the latest release (tables kept in the README's form).

::

    The table gives release 1.1's figures.

    | target | specification | closed design | changed design | run |
    |---|---|---|---|---|
    | throughput | 16 slots per cycle | 16.0 | 16.0 | bench `case=workload` |
    | latency, last slot in to beat out | constant, at most 7 cycles | 6, equal for every beat | 6 | bench |
    | setup at SS 0.63 V 100 C, 5% OCV, 27 ps | no negative slack at 909 ps | partition +20.8 ps; top +34.8 ps; flat +22.8 ps | partition +20.4 ps; top +34.8 ps; flat +22.4 ps | F8, S8, E4, `make targets` |
    | hold at FF, 8 ps | no negative slack | partition +12.1 ps; top +1.3 ps; flat +1.3 ps | partition +9.8 ps; top +1.3 ps; flat +1.3 ps | F8, S8, E4 |
    | hold at SS, 8 ps | no negative slack | partition +34.5 ps; top +6.0 ps; flat +3.2 ps | partition +34.2 ps; top +6.0 ps; flat +3.2 ps | F8, S8, E4 |
    | flat timing, both modes, SS and FF | closes across both levels | pass; every loaded driver annotated | pass | `scripts/flat_timing.tcl` on one joined SPEF |
    | clock, partitions against top | balanced | mean offset +2.7 ps at SS, -2.6 ps at FF | +2.8 and -2.5 ps | flat timing |
    | partition utilization at RTL freeze | 46% | 45.99% of the frozen netlist at floorplan; 47.63% routed (own band 44 to 48%) | 47.50% routed | F8, E4, `scripts/target_utilization.py` |
    | hold buffers | | partition 791; top 1,072 (705 functional, 210 port, 108 scan, 49 partition, 0 SRAM) | | `scripts/hold_buffer_classes.py` |
    | die outline, goal | about 1.5:1, at most 71,038 um2 | 326.430 x 217.620 um (1.500) | the same database | S8, `scripts/target_outline.py` |
    | channels between partitions | at most 12 um | 11.88 and 11.97 um | the same | S8 |
    | SLVT share | at most 32% of cells | partition 0%, top 1.50% (395 cells) | partition 0% | `scripts/target_vt.py` |
    | static IR drop | 3% per rail | partition 0.384% VDD, 0.359% VSS; top 1.265%, 1.230%; sum 1.649% VDD, 1.589% VSS | sum 1.650%, 1.589% | `scripts/target_ir.py` |
    | power on the workload | | top with partitions 84.7 mW | 84.8 mW | S8 sign-off |
    | function checks | bench, coverage, mutants, gate simulation | partition 100% lines and branches, mutants 29/30 and 19/20 (survivors proved equivalent, `make formal`); top 99.82% and 99.52%, 30/30 and 19/20; gate simulation 24/24 | the same, with the afterpulse case | sign-off |
    | scan shift simulation | every chain shifts | partition 12 chains of 377 and 378 flops; top 12 chains of 1,857 to 1,862 flops | top 12 chains of 1,830 to 1,862 flops | `scripts/scan_shift_sim.py` |
    | four-state run | no unknown control output after reset | pass on the RTL and both final netlists | pass on both final netlists | `scripts/xprop_sim.sh` |
    | partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks (frozen included) | F8, E4 |
    | top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | S8 |

    ![routed top level, S8](runs/images/s8_sync_routed.png)

    S8 on F8, M3 to M7 shown (`scripts/layout_picture.py` on the release's GDS).
    S7's picture, which differs in its wiring only, is in the S7 record.

    Against release 1.0:

    | figure | release 1.0 (F6, S5) | release 1.1 (F8, S8) |
    |---|---|---|
    | partition utilization, routed | 48.38% (missed) | 47.63% (pass) |
    | partition setup at SS, hold at FF | +28.5 ps, +10.3 ps | +20.8 ps, +12.1 ps |
    | partition clock tree (tree buffers, dummy loads) | 730 BUFx12, 301 inverters | 431 BUFx12, none |
    | partition clock pins, worst slew at TT | 20.4 ps | 33.9 ps (sign-off allows 60) |
    | partition hold buffers | 704 | 791 |
    | partition power on the workload | 16.14 mW | 15.73 mW |
    | top hold buffers | 3,676 | 1,072 |
    | top setup at SS, hold at FF | +31.8 ps, +7.7 ps | +34.8 ps, +1.3 ps (hold +6.0 ps at SS) |
    | top power on the workload | 86.5 mW | 84.7 mW |
    | `make targets-view` | fails at SS (30 fs) | passes |
    | flat timing, SS and FF, both modes | pass, setup +30.6 ps, hold +7.7 ps | pass, setup +22.8 ps, hold +3.2 ps at SS and +1.3 ps at FF |
    | clock offset, partitions against top | +7.2 ps at SS, +1.5 ps at FF | +2.7 ps at SS, -2.6 ps at FF |
    | static IR drop, both levels summed | 1.683% VDD, 1.621% VSS | 1.649% VDD, 1.589% VSS |

    Between the releases main ran S6 (the top's chains stitched by clock leaf
    after its tree, a hold ECO in both modes with a slew repair on extracted
    wires; record `runs/s6_sync_leaf_scan.rst`), F8 (clock leaves of 16
    registers and no dummy loads, which brings the partition's routed
    utilization into the own band; record `runs/f7_fold_clock_leaves.rst`), E4
    (the late change on F8) and S7 (the top on F8, whose hold ECO routes every
    signal net again in a session of its own; record `runs/s7_sync_on_f8.rst`).
    F7, the first try at a smaller tree, used leaves of 32 registers and routed
    at 47.50%, but a leaf in a dense region held 45 registers and sign-off's
    clocks check failed at 77 ps on its far clock pin at TT (limit 60). F8 keeps
    leaves of 16 and splits the 18 largest.
