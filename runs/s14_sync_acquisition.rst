Runs F13, E10 and S14: both levels after the acquisition mends
==============================================================

Commit 45dea58 changes the top's RTL (fold frames 1 to F, fold entries paired with the secondary's own
symbols, the switch test of a track step and the +1 inhibit; design review DR20 to DR23). The
partition's RTL and flow are unchanged. These runs build the partition, its late change and the top on
a new machine (Debian 13, 15 cores), with an empty HOME and pinned thread counts.

Partition F13 and late change E10
---------------------------------

F13 is the partition built from main in its own build tree (6 threads a stage), 15:35 to 16:53 UTC on
2026-12-29. Its databases are F12's by checksum through global route, so the partition repeats on the
new machine:

==============  ============  ============
database        F12           F13
==============  ============  ============
``3_place``     4ab202f1      4ab202f1
``4_cts``       1b71754b      1b71754b
``5_1_grt``     c9a05c90      c9a05c90
==============  ============  ============

Its first sign-off failed only the record check, on ``bench_cycles`` (9,412 against 8,127 recorded),
since the new cases run longer. With the bench figures recorded (``--only bench --record`` for all four
configurations), F13 gives SIGNOFF PASS for ``ppm_fold`` (29 checks): setup +29.6 ps at SS, hold +7.7 ps,
15.82 mW, 4,126.6 um2 of cells, 175,530 um of wire.

E10 is the late change on F13 (``make fold-eco-late fold-eco-late-views``), signed off with the frozen
check narrowed to the 20 flops of history stage 31 and ``tap_subtract`` (commit 5bf7a3b): SIGNOFF PASS
for ``ppm_fold_eco`` (30 checks). The frozen check passed with 21 changes allowed by its exception list.
Setup +29.6 ps, hold +7.6 ps, 15.82 mW, 4,110.6 um2 of cells.

Top S14
-------

S14 is the top at 45dea58 on F13's views, in a clone of main with F13's build tree copied in, 8 threads.
The clone's files were newer than the copied views, so make wrote the partition's views again from
F13's database before the top started (the view rule goes by date, not by content).

==================  ==========================  ==============
stage               setup / hold at SS (ps)     database
==================  ==========================  ==============
placement           +27.3 / not read            ``3_scan`` f74f498b
tree stage          +9.2 / +7.6                 ``4_cts`` 8769dc2f
global route        +4.3 / +7.8                 ``5_1_grt`` c1df2bbe
detailed route      0 markers, 38 min
==================  ==========================  ==============

The tree stage inserted 893 hold buffers. Its feed-through step left each scan input into ``u_fold0``
at +94 to +116 ps setup and +9 to +29 ps hold at SS on global-route estimates.

On extracted wires the scan inputs came out about 30 ps faster than estimated. The flavour balance of
the ECO read, at SS and FF (setup / hold, ps):

===============  ================  ================
input            SS                FF
===============  ================  ================
``scan_in[0]``   +119.1 / -4.4     +158.3 / -4.3
``scan_in[5]``   +146.4 / -27.4    +172.5 / -16.6
``scan_in[7]``   +137.7 / -18.7    +165.6 / -10.2
``scan_in[3]``   +100.4 / +15.2    +143.9 / +9.1
===============  ================  ================

The chains were dont_touch through the hold ECO, so its repair could not reach them (RSZ-0064, hold
-12.9 ps in mode func and -23.3 ps in mode shift at ``u_fold0/scan_in[5]``). That rule dates from S13,
whose window under the old 485 ps budget was 12 to 16 ps. Under 585 ps more than 100 ps of setup is
left, so commit dd51fe3 releases the chains to the hold ECO after their flavour balance. The ECO was
stopped and run again from the routed database, and read the same: the tree stage marks the chains'
nets dont_touch as well as their cells. Commit a0f5c16 releases both, and on the third start of the ECO
stage the hold repair reached the scan inputs:

================  ======================================  ======================================
mode              before repair (worst corner, ps)        after repair
================  ======================================  ======================================
func              -12.9 at ``u_fold0/scan_in[5]``         +0.6 at ``u_fold2/slot_valid``, 9 buffers
shift             -5.0 at ``u_fold0/scan_in[9]``          +3.2, 10 buffers
================  ======================================  ======================================

The second ECO pass read setup +18.2 ps and hold +3.3 ps on extracted wires and added nothing. The final
stage's report (``6_summary.txt``):

======  =======  ==========  =========
mode    corner   setup (ps)  hold (ps)
======  =======  ==========  =========
func    slow     +18.2       +9.5
func    fast     +114.4      +3.3
shift   slow     (9,109)     +3.4
shift   fast     (9,205)     +3.4
======  =======  ==========  =========

Sign-off of S14
---------------

``signoff run`` in the clone, 20:00 to 20:45 UTC: 27 checks pass for ``ppm_sync`` (setup +18.6 ps,
hold +3.3 ps, 24,321 synthesized cells, 3,945.9 um2 of cells, 224,210 um of wire; slack, clocks, DRC,
LVS, IR, gate simulation, equiv and rtl among them), and the same 27 for ``ppm_sync_eco`` with E10's GDS
merged (``make sync-eco-late``: 73 cells mapped). Both fail two checks:

* levels: "ppm_fold: no run of its own has judged this GDS". The partition's sign-off ran in main's
  build folder, and the clone holds a copy of its build tree without the sign-off folder.
* record: power 22.6 mW against 85.0 mW recorded. Without the partition's own run the power check
  counts the four ``ppm_fold`` instances at 0 (``power/instances.tsv``), so the figure is the top alone.

The partition's sign-offs were run again in the clone (21:00 to 21:35 UTC): F13 SIGNOFF PASS for
``ppm_fold`` (28 checks) and E10 SIGNOFF PASS for ``ppm_fold_eco`` (29 checks), with the same figures as
in main's build. The top's then gave:

================  ==================  ==================
figure            ``ppm_sync``        ``ppm_sync_eco``
================  ==================  ==================
verdict           SIGNOFF PASS, 29    SIGNOFF PASS, 29
setup at SS       +18.6 ps            +18.6 ps
hold at FF        +3.3 ps             +3.3 ps
power             85.88 mW            85.86 mW
record            pass (17 of 17)     pass
================  ==================  ==================

The lock check reads N/A in the clone, which lies outside the project's folder; ``signoff lock`` in the
checkout passes.

.. image:: images/s14_sync_routed.png

S14 on F13, M3 to M7 (``scripts/layout_picture.py`` on ``final.gds``).
