Runs T4, S13, F12 and T5: the scan feed-throughs into u_fold0
=============================================================

DR19: each top chain runs from ``scan_in[i]`` on the west edge into ``u_fold0``'s ``scan_in[i]``, about
100 um east, a feed-through timed between the top's input budget and the partition's. T3 (record
``clean_1_2_c2.rst``) stopped at global route on it, hold -4.5 ps at SS on ``scan_in[0]``, after the
resizer's hold repair had added 100 hold buffers without moving it (RSZ-0064): at the top the setup
margin (25 ps) and the hold margin (10 ps) together are wider than the window at SS (about 20 to 25 ps
on each scan input).

Run T4: tries in a scratch copy
-------------------------------

A scratch copy of main with C2's ``3_scan.odb`` and C2's partition views (F11), 8 threads, 2026-12-28
21:25 UTC to 2026-12-29 00:09 UTC, the tree stage and global route of the top each time. Slack is at SS
unless named, setup then hold.

=====  ==============================================================  ==========================================
try    change                                                          result
=====  ==============================================================  ==========================================
a      the port buffer's cell chosen in the tree stage on placement    three inputs had no hold buffer ahead of
       estimates, the chain marked dont_touch                          the port buffer and got BUFx8; global
                                                                       route -9.9 ps, hold +4.3 ps; not followed
b      the same on a global route made in the tree stage               the step read +10.0 / +14.0 ps on
                                                                       ``scan_in[10]``; the global route stage
                                                                       read -18.7 / +37.2 ps on that path
c      the SDC read again after the tree's balance (b's cause: the     the tree stage's hold repair added 525
       port budgets count from the register nearest the mean clock     buffers; the step stopped, since no cell
       arrival, which the SDC had chosen before the balance moved      kept the slew at ``u_fold0/scan_in[0]``
       the top's registers; b's step counted 22 ps early)              under its 120 ps limit (BUFx8 in SLVT:
                                                                       136.8 ps)
d      on c's database before the step, in a session of its own:       every scan input +7.2 to +11.5 ps and
       slew limit 200 ps, the hold buffers ahead of the port buffer    +10.7 to +15.6 ps, FF hold +9.5 ps or
       taken out, candidates ranked on the timer's own update          more, 74 s
e      d in C2's clone moved forward to 48df169 (make)                 ``scan_in[4]`` got BUFx2: the ranking had
                                                                       timed its long net as if placed; +1.6 ps
                                                                       on a full estimate; the global route
                                                                       stage read -20.9 ps there and -18.2 ps on
                                                                       ``scan_in[3]`` (wire 48.7 ps, slew 156
                                                                       ps at the pin); stopped by the flow
f      one to three repeaters along the line to the partition,         the step read about +10 ps; a global
       timed on placement estimates (on d's database)                  route of its result -1.7 to -15.9 ps;
                                                                       841 s; dropped
g      the step last in the tree stage, after mirroring, each          the step read +10.4 ps on ``scan_in[3]``,
       candidate on a full estimate from the global route              the global route stage -18.4 ps; a fresh
                                                                       global route of the tree stage's output
                                                                       in a session of its own read the same
                                                                       -18.4 ps: the route had moved with the
                                                                       cells that changed width
h      g in passes, each on a fresh global route of the placement      pass 2 found pass 1's figures moved by up
       left by the one before, until a pass moves no cell (at most     to 23 ps; pass 3 moved no cell; global
       three)                                                          route: setup -4.7 ps (``scan_in[11]``),
                                                                       hold +10.0 ps; passed the flow's gate
=====  ==============================================================  ==========================================

On d's database the placement estimate and the global route of the same ``scan_in[0]`` net (BUFx3 in
SLVT) read +16.5 / +6.4 ps and -5.2 / +23.9 ps: the long wire reads about 20 ps faster when placed.

The flow keeps h (commits 48df169 and 7013c19, ``flow/ppm_sync/feedthrough.tcl``): last in the tree
stage, the hold buffers ahead of each scan input's port buffer are taken out, the port buffer gets the
cell (BUFx3, BUFx4 or BUFx6f in LVT or SLVT) that leaves the most slack on the worse side at SS and FF,
a BUFx2 goes ahead of it where hold is still short, in up to three passes on a fresh global route; the
chains are dont_touch through the global route stage and released by the ECO on extracted wires. The
SDC is read again after the tree's balance (c). Even after h, the global route stage read the scan
inputs up to 12 ps worse in setup than the step's last pass (``scan_in[11]``: +7.6 ps in the step,
-4.7 ps at the stage); that offset was not traced.

Run S13: the top on F11 from C2's clone
---------------------------------------

C2's clone (``/var/cache/release_1.2c``, record ``clean_1_2_c2.rst``), moved forward by fast-forward to
48df169 (try e, stopped at global route) and then to 7013c19, with the same empty HOME:
``make -k -j2 THREADS=8 signoff -o signoff-fold -o signoff-eco-fold`` from 00:14 UTC on 2026-12-29. The
commits after 6778dde change only the top's scan stitch (the heads out again), tree stage, setup step
on extracted wires and their make rules, and documents, so make's content hashes kept C2's partition
(F11), its views and the late change (E8) and built the top again from its scan stage.

==============================  ==================================================================
stage                           result
==============================  ==================================================================
scan, tree stage                ``3_scan`` ad3e51fe, ``4_cts_2_balanced`` 515bfb4b, ``4_cts``
                                dacca30d: byte for byte T4-h's, which ran in another checkout path
                                with another HOME; the feed-through step as in T4-h (third pass
                                moved no cell)
global route                    ``5_1_grt`` ff250602 (T4-h's); setup -4.7 ps, hold +10.0 ps
detailed route                  0 markers
setup step, extracted wires     14 feed-through buffers released; the transit_clk leaf driver to
                                SLVT; three feed-through cells to SLVT (``input3714``,
                                ``input3719``, ``input3716_delay10``); setup -1.0 ps to +7.7 ps;
                                no cell left to swap on the path to ``u_fold0/scan_in[1]``
first hold ECO pass             hold -3.4 ps on ``u_fold0/scan_in[6]`` in mode func, which the
                                resizer left (RSZ-0064, 7 hold buffers elsewhere); mode shift -15.1
                                ps on the same pin before repair and +3.8 ps after (13 buffers);
                                48 nets to route; round 1 stopped on DRT-1231 at
                                ``u_fold_sram.fresh_word[214]_reg/SI`` after 976 s (markers 446,
                                344); round 2 with the net it named routed clean (447, 344, 343, 4,
                                0 markers; 1,226 s)
second hold ECO pass            setup -63.8 ps at SS on extracted wires before its setup step
                                (-43.9 ps after: four of the new hold buffers to SLVT, then no cell
                                left on the path to ``u_fold0/scan_in[6]``); the run was stopped
                                here, at 01:51 UTC
==============================  ==================================================================

The first pass's hold repair in mode shift put hold buffers ahead of the port buffer of nine scan inputs
(``scan_in[6]``: four ahead of it and one after it), since its constraints read over mode func's see no
func setup: the shift clock leaves about 9 ns of setup on these paths. Read on the routed database before
the ECO (``5_route.odb`` with its extracted SPEF, read in one session in each mode), every scan
input's hold in mode shift is 11.7 to 11.8 ps worse at SS and 10.2 to 10.3 ps worse at FF than in mode
func, a constant of the modes' clock references; setup in mode func at SS and hold in mode shift at SS
bound the window, 12 to 16 ps wide::

    scan_in[0]    func setup SS +19.5   func hold SS  +7.2   shift hold SS  -4.5   shift hold FF  +5.7
    scan_in[1]    func setup SS  +4.2   func hold SS +19.6   shift hold SS  +7.8   shift hold FF  +6.7
    scan_in[6]    func setup SS +30.8   func hold SS  -3.4   shift hold SS -15.1   shift hold FF  -0.4
    scan_in[10]   func setup SS  -1.0   func hold SS +25.8   shift hold SS +14.0   shift hold FF +14.0
    scan_in[11]   func setup SS +11.0   func hold SS +13.6   shift hold SS  +1.9   shift hold FF  +0.9
    (the others between these; func hold at FF +9.9 to +24.2 ps)

The tree stage's step had balanced mode func alone. Now (the commit after 7013c19) the step and the
setup step on extracted wires take each chain's worst over both modes (``feedthrough_modes``): the other
mode's figures are read once on the chains as they stand, and the flow mode's figures lowered by what it
reads worse. The setup step on extracted wires no longer releases the chains: it gives each chain's cells
the threshold flavours, one outline, that leave the most slack on the worse side in either mode, and
leaves them dont_touch, so that the hold ECO does not buffer them in mode shift against func setup.

Run T4, try i: both modes in the tree stage's step
--------------------------------------------------

The scratch copy again (``3_scan.odb`` and views as above), with the step taking each chain's worst over
modes func and shift (commit 9275790), 01:53 to 02:15 UTC. The step's third pass changed the cell of
one chain (``scan_in[11]``, BUFx3 to BUFx6f), and the global route stage read setup -32.5 ps at SS on
``scan_in[1]``, which the third pass had read at +5.5 ps and left as it was, and hold +10.0 ps; the flow's
gate stopped it. The routes of these nets in the channel move by tens of ps with small placement
changes, so a balance on one global route does not carry to the next, nor to the routed wires.

The window is narrow only against the budgets. F11's views at SS (``build/ppm_fold/views`` of C2) put
the checks at ``u_fold0``'s ``scan_in[0]`` at:

=====================  =================================  =============
view                   setup check (ps, over input slew)  hold check
=====================  =================================  =============
own                    -133.0 to -88.1                    197.8 to 157.1
budget                 116.7                              244.0
=====================  =================================  =============

Sign-off reads the own views; the top's flow, and the budget check, hold the top to the budgets
(``-max 485``, ``-min 10``), which leave the partition about 230 ps of setup room and 46 ps of hold room
at that pin unused. Setting the ``scan_in`` group's budgets again from the top's figures without chain
heads, with margins that use that room, widens the top's window; it changes the partition's
constraints, so the partition is built again. That is the next step for DR19.

Run F12: the partition on the new scan_in budget
------------------------------------------------

A clone of commit 7110903 (``scan_in -max 585`` in both modes' partition constraints) in
``/var/cache/release_1.3a`` with an empty HOME: ``make -k -j2 THREADS=8 signoff-fold``, 02:19 to 04:05 UTC.
Its databases differ from F11's from placement on (``3_place`` 4ab202f1, ``4_cts`` 1b71754b, ``5_1_grt``
c9a05c90), since every stage reads the constraints. Global route read setup +7.6 ps and hold +15.0 ps
(F11: +7.6, +14.8), detailed route 0 markers, the hold ECO added 9 cells and routed its 18 nets clean in
one attempt. ``signoff run signoff/ppm_fold.toml``: SIGNOFF PASS, 28 checks; setup +29.6 ps, hold +7.7 ps,
cell area 4,126.6 um2, wire length 175,530 um, 15.7 mW; the record check passed against
``runs/signoff.csv``. The LEF is F11's byte for byte. At ``scan_in[0]`` the budget view at SS now puts the
setup check at 16.2 ps (116.7 before) and the hold check at 244.7 ps; the own view at -93.7 to -84.2 ps
and 163.2 to 154.6 ps over input slew.

Run T5: the top's tree stage and global route on F12
----------------------------------------------------

A scratch copy of main with the flow of b37528d, C2's ``3_scan.odb`` (ad3e51fe) and F12's views, 8
threads, 03:45 to 04:19 UTC. The feed-through step read every scan input at +92 to +113 ps of setup and
+10.4 to +28.4 ps of hold at SS, the worse of both modes, and added one delay cell ahead of three of
them; its third pass still changed one chain. Global route read setup +0.2 ps (``order[0]_reg`` into
``u_fold0``'s ``cfg_order``) and hold +10.0 ps, with no scan input among the worst paths, and passed the
flow's gate. Detailed routing of that database (04:20 to 04:55 UTC) left 0 markers, and on its
extracted wires, before any ECO, against F12's budget views, every scan input reads:

=====================  ===================  ===================
figure (ps)            mode func            mode shift
=====================  ===================  ===================
setup at SS            +103.1 to +125.8     (about 9.2 ns)
hold at SS             +0.8 to +18.8        +4.4 to +22.3
hold at FF             +6.4 to +16.8        +7.2 to +17.5
=====================  ===================  ===================

The worst are ``scan_in[7]`` and ``scan_in[6]`` (func hold +0.8 and +0.9 ps at SS), which the hold ECO
leaves as they are, since the chains stay dont_touch there. The top was not taken further in this state.
