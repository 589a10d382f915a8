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

So the first stage that parts is the partition's tree stage, in the setup
repair that follows the tree, not the mirroring step named as the hazard
before.

Run R2: four runs of that stage, each in a session of its own, from C1's
``3_place.odb`` in the clean clone at the pinned 6 threads (14:48 to 14:55
UTC), gave C1's database each time::

    run1 rc 0 1a624838b8b29f7279452749f96fa195
    run2 rc 0 1a624838b8b29f7279452749f96fa195
    run3 rc 0 1a624838b8b29f7279452749f96fa195
    run4 rc 0 1a624838b8b29f7279452749f96fa195

So the stage repeats in one place from one input, and F9's tree database,
made from a byte-identical ``3_place.odb`` with the same scripts and thread
count in another checkout, differs in what the stage depends on besides its
input. The scripts of the stage (``flow/common/cts.tcl``,
``scripts/flow_cts.py``, ``flow/ppm_fold/config.tcl``) are the same in
both. Two more runs of the stage from the same content changed only the
surroundings:

::

    a (F9's checkout, its own 3_place.odb)             rc 0 fa231e7598809917c78d559e77c931c3
    b (C1's clone, the input under a longer path)      rc 0 fa231e7598809917c78d559e77c931c3

Both give F9's database. The result follows the length of the input's path,
which moves the heap, and so the order of anything sorted by address. The
stage has such an order: before it stitches the chains again it removes the
dangling scan nets and their buffers in the order of their handles
(``lsort -unique`` on the SWIG pointers), and the freed ids go to the buffers
that the setup repair makes next. This is the first of the two causes that
run R1 found and fixed at the top (commit 3a2d68e); the partition's tree
stage in ``flow/common/cts.tcl`` kept it.

Run R3: the stage with the dangling nets removed by name, as the top's stage
does, each net looked up again by name since it may have gone with an
earlier one's buffers. Three sessions from the same ``3_place.odb`` content,
from the main checkout at 6 threads, with the input and results under paths
of different length and with HOME set to ``/root`` or to an empty folder:

::

    main_short        rc 0 962fa272c8375814e021c7aab6b7f03f
    main_long         rc 0 962fa272c8375814e021c7aab6b7f03f
    main_short_again  rc 0 962fa272c8375814e021c7aab6b7f03f

The surroundings that moved the unchanged stage between F9's and F10's
databases no longer move it. The database is neither F9's nor F10's, so the
next build of the partition is a new one (and with it the top). The stages
after the tree through global route were not repeated in this session, and
the partition's tree stage still calls ``optimize_mirroring``, whose order of
nets of equal length is another address order (the top's stage replaced it
in run R1).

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
* The partition is to be built again with the committed tree stage, its
  stages through global route shown repeating in four runs, and the top on
  it closed at global route (``u_fold0`` scan inputs) before the next clean
  checkout.
