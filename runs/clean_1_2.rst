Run C1: the first clean checkout for release 1.2
================================================

``make -k -j2 THREADS=8 signoff`` on a fresh clone of commit eda05c2, with an
empty HOME and ``build/`` made by the run, from 10:18 to 14:39 UTC on
2026-12-28, exit status 2. At 11:40, before any sign-off had started, the
clone was moved forward to 128f593, which changes only ``runs/index.rst``
and ``runs/signoff.csv`` (the changed top's figures of S12, which the record
check of ``ppm_sync_eco`` compares with); no make rule reads ``runs/``.
``make checksums`` then listed every stage database.

=============================  ==============================================
step                           result
=============================  ==============================================
partition, to its views        a database other than F9's from the tree stage
                               on (below); named F10
``ppm_fold`` sign-off          SIGNOFF PASS, 28 checks, record check 17 of 17
changed partition on F10       named E7
``ppm_fold_eco`` sign-off      SIGNOFF PASS, 29 checks, record check 17 of 17
top, to GDS                    stopped by the flow at global route (below)
``ppm_sync``, changed top      not run, since the top was not built
own checks of both designs     not run, for the same reason
=============================  ==============================================

======================  ===========  ===========  ===========
figure (sign-off)       F9           F10          E7
======================  ===========  ===========  ===========
setup at SS             +28.9 ps     +25.5 ps     +25.3 ps
hold at FF              +2.7 ps      +1.7 ps      +1.9 ps
cell area               4,123.7 um2  4,123.7 um2  4,107.8 um2
wire length             175,230 um   175,230 um   177,920 um
power on the workload   15.715 mW    15.715 mW    15.716 mW
======================  ===========  ===========  ===========

Where the builds part
---------------------

The stage checksums against the build of record (F9 and S12), first eight
digits of the md5:

=================================  ==========  ==========  =========
database                           record      C1          same
=================================  ==========  ==========  =========
``ppm_fold/2_1_link.odb``          552826c0    552826c0    yes
``ppm_fold/2_floorplan.odb``       5b5ebb22    5b5ebb22    yes
``ppm_fold/3_1_gpl.odb``           26e2c8c1    26e2c8c1    yes
``ppm_fold/3_place.odb``           6c9acc81    6c9acc81    yes
``ppm_fold/4_cts.odb``             fa231e75    1a624838    no
``ppm_fold/5_1_grt.odb``           4cc80c33    cca6c53c    no
``ppm_fold/final.odb``             0d5d36ac    bdb78795    no
``ppm_sync/2_floorplan.odb``       6d594b56    6d594b56    yes
``ppm_sync/3_1_gpl.odb``           3b896c30    c4f1922f    no
=================================  ==========  ==========  =========

Every partition stage before the tree repeats, and so does every top stage
through the floorplan. The top's placement reads the partition's budget
views, so it follows the partition.

A dump of both partition tree databases (every instance's name, master,
location and orientation, and every net's pins, sorted by name) is the same
in both. The difference is in the order of creation: the thirteen buffers
that the stage's ``repair_timing -setup`` inserts (``rebuffer1578`` to
``rebuffer1590``) and their twelve nets have the same places and pins but
other database ids, as if the buffers were made in another order. Global
route visits nets in id order, so from there the builds part in their
wires, and the hold ECO, the views and the top's placement differ.

So the first stage whose output does not follow from its inputs alone is
the partition's tree stage, in the setup repair that follows the tree, not
the mirroring step named as the hazard before. Four runs of that stage from
C1's ``3_place.odb`` at the pinned 6 threads are run R2; their checksums
are given below when they are in.

The top stopped at global route
-------------------------------

Against F10's budget views the top's placement read setup -15.9 ps and
hold -9.6 ps before its repair at global route (S12: -18.4 and -5.2). The
setup repair left -6.4 ps on ``u_fold0/scan_in[9]``, a scan input whose
budget window is 10 to 485 ps, and the hold repair, which cannot move past
-1.1 ps on ``u_fold0/scan_in[1]``, then put setup at -24.3 ps:

::

    global route: setup -24.3 ps, hold -7.1 ps
    Error: route.tcl, 81 timing at global route is too far off for detailed routing

The stop is the flow's own guard, which keeps a detailed route from starting
far from closure. The paths after the hold repair were not read in this
session.

Not done
--------

* Release 1.2 is not declared. The clean checkout gave neither the
  partition nor the top of the build of record, and the top did not reach
  detailed routing.
* The partition's tree stage is to be made to repeat at its cause (the
  order in which its setup repair makes buffers), and the top's repair at
  global route to close the scan input windows of ``u_fold0`` on the new
  partition, before the next clean checkout.
