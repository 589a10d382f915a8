S10: the top closed against the budget views
============================================

S9 closed against the partition's own views, and the budget check then
found 13 partition pins outside their budgets at SS (run B2): ``rst_n`` at
514.4 ps against 425, ``slot_data`` at 526.2 against 475 and ``slot_valid``
at 326.9 against 320. The own views carry the partition's slack behind each
pin, and a rebuild of the top had spent it. S10 is the top built again on
F9 with the flow reading the budget views, in which each pin's own timing
is bounded by its budget (``flow/common/views.tcl``, section BUDGET VIEW).

``make sync-final`` at 8 threads from the content of commit ccc7511,
started at 02:38 UTC on 2026-12-28, on F9 with its views written again by
the same commit. The partition's own views came out byte for byte as F9's.

Flow figures
------------

The flow's figures are against the budget views, so they are not
comparable with S9's, which were against the own views.

=================================  ==============  ==============
figure                             S9 (own views)  S10 (budgets)
=================================  ==============  ==============
cells mirrored, tree stage         9,503           9,896
setup at SS, global route          +25.4 ps        -13.6 ps
hold, global route                 +10.0 ps        +3.2 ps
markers, detailed route            0               0
setup, routed and extracted        +32.0 ps        +0.3 ps
hold, routed and extracted         +1.9 ps         -10.9 ps
cells added by the hold ECO        4               11
nets changed by the hold ECO       8               22
=================================  ==============  ==============

At global route every setup miss was a top input ``scan_in`` into a
partition's ``scan_in`` (13 endpoints, -74.4 ps in all). The top's own
input budget puts the port's data 365 ps after the top's reference register
(620.7 ps at SS), and the partition's bound asks for it 485 ps after the
partition's reference (286.0 + 278.8 ps), which leaves 64 ps for the input
buffer and the wire across the partition::

    620.7  620.7   clock network delay (propagated)
    365.0  985.7 v input external delay
     21.7 1014.0 v input3700/Y (BUFx12f_ASAP7_75t_SL)
     49.4 1063.4 v u_fold0/scan_in[8] (ppm_fold)
   -118.2 1049.8   library setup time
                   -13.6   slack (VIOLATED)

OpenSTA takes no common-path credit between the top's reference register
and the partition's clock pin on these paths, so the view reads them 13 ps
tighter than the budget check. The routed wires gave them back (+0.3 ps),
and the hold ECO found the same ports at FF, -10.9 ps in mode ``func``
against the partition's 10 ps minimum. It could not add delay there in
``func`` without a setup miss, and put 10 hold buffers in mode ``shift``.

After the ECO's three rounds (22 changed nets; two DRT-1231 stops, at
``g_report[1].u_report.words[54]_reg/SE`` and
``u_corr_a.marker_count[10][3]_reg/SE``, each adding one kept net) the
stage's extraction read, against the budget views::

    hold ECO, routed: mode func at slow, setup -2.6 ps, hold 7.2 ps
    hold ECO, routed: mode func at fast, setup 33.6 ps, hold -2.6 ps

The hold figure is ``cfg_order[1]`` into ``u_fold2`` and ``u_fold3`` at FF,
2.6 ps under the budget view's 293.5 ps check. The ECO could not repair it
within its margin, and the view is 10 ps stricter there than the budget
check, which passes it.

=====  ==========================  =================  ===================================  ======
round  nets routed                 markers by pass    end                                  wall
=====  ==========================  =================  ===================================  ======
1      22 changed                  351, 344           DRT-1231, ``net3845`` named          1206 s
2      22 changed, 1 kept          370, 349           DRT-1231, ``net3813`` named          1269 s
3      22 changed, 2 kept          383, 349, 344,     clean                                1355 s
                                   1, 1, 0
=====  ==========================  =================  ===================================  ======

Sign-off and budgets
--------------------

``signoff run signoff/ppm_sync.toml -j 6`` on S10 (the partition's own
views, as always) gave::

    fail slew/func/TT: 79.98 ps (at most 60), u_pipeline.g_aligner[0].u_aligner.current[24]_reg/CLK; 25 of 4195 pins over
    fail setup_slack_ns: 0.000497, recorded as 0.034058 (within 0.0182)
    SIGNOFF FAIL ppm_sync (not signed off): 27 passed; failed: clocks, record; not applicable: lock, frozen, antenna, rebuilt, faults

with setup +0.5 ps at SS (``input_data[53]_reg`` to
``response_data[18]_reg``, a path of the top alone), hold +1.8 ps at FF
and 85.44 mW. The record check fails because the setup figure moved from
S8's 34.1 ps; the slack check itself passes.

The budget check (``make targets-budgets``) passes in all four runs. Worst
figure per group and the placement, in ps:

==============  ==========  ==========  =============  =============  =============  =============
port group      budget max  budget min  SS max         SS min         FF max         FF min
==============  ==========  ==========  =============  =============  =============  =============
cfg_frame_syms  380         70          343.6 u_fold0  166.0 u_fold3  208.4 u_fold1  92.4 u_fold3
cfg_order       445         155         400.3 u_fold1  258.9 u_fold3  235.1 u_fold1  164.1 u_fold2
cfg_restart     245         55          169.6 u_fold1  140.4 u_fold3  106.3 u_fold1  71.2 u_fold3
cfg_window      400         45          336.9 u_fold0  160.9 u_fold3  181.9 u_fold0  83.2 u_fold3
rep_data        260         -65         206.7 u_fold1  -34.1 u_fold3  119.2 u_fold1  -24.5 u_fold3
rep_valid       265         -20         193.5 u_fold1  32.3 u_fold2   111.9 u_fold1  6.4 u_fold2
rst_n           425         125         339.4 u_fold1  266.9 u_fold2  220.4 u_fold1  164.1 u_fold2
scan_en         450         0           untimed        untimed        untimed        untimed
scan_in         485         10          447.4 u_fold0  51.4 u_fold0   428.8 u_fold0  40.2 u_fold0
scan_out        340         -75         254.8 u_fold1  -56.1 u_fold3  158.6 u_fold1  -30.3 u_fold3
slot_base       405         15          333.9 u_fold0  63.5 u_fold3   215.2 u_fold0  33.7 u_fold3
slot_data       475         20          384.0 u_fold0  84.0 u_fold1   241.5 u_fold0  41.1 u_fold1
slot_valid      320         105         236.1 u_fold1  205.3 u_fold2  166.8 u_fold1  125.1 u_fold2
slot_wrap       260         20          222.9 u_fold1  67.9 u_fold3   146.2 u_fold1  35.8 u_fold3
==============  ==========  ==========  =============  =============  =============  =============

S9's misses are gone: ``rst_n`` 339.4 ps against S9's 514.4, ``slot_data``
384.0 against 526.2.

Clock slew
----------

The 25 pins over the limit are three leaves of ``u_pipeline.transit_clk``,
the aligners' gated clock. The tree builder placed each leaf buffer at its
tap, and the registers lie along the horizontal channel up to 104 um away.
On ``clknet_3_2_0_u_pipeline.transit_clk`` the buffer sits at x = 246.5 um
and its eight registers at 141.9 to 180.3 um. At SS the worst pins read
85.8 ps (8 registers), 80.5 ps (19 registers on ``clknet_3_7_0``) and
64.3 ps (3 on ``clknet_3_3_0``). The tree stage's placement estimate had
them under 60 ps, so its clock slew report listed none.

The hold ECO now gives the registers over the limit on each leaf a buffer
of their own at their centroid (``eco_clock_slew`` in
``flow/ppm_sync/eco.tcl``, at the tree's 60 ps at SS), before its hold
repair. Run S11 is that ECO on S10's routed database.

S11: the clock slew repair in the hold ECO
------------------------------------------

S11 is S10's routed database with the hold ECO of commit 37351c1, which
first gives the registers over 60 ps of clock slew at SS on each leaf a
buffer at their centroid::

    clock slew: 3 registers of clknet_3_3_0_u_pipeline.transit_clk over 60 ps, buffered at (196.1, 105.2) um
    clock slew: 8 registers of clknet_3_2_0_u_pipeline.transit_clk over 60 ps, buffered at (167.8, 105.8) um
    clock slew: 19 registers of clknet_3_7_0_u_pipeline.transit_clk over 60 ps, buffered at (292.5, 60.8) um
    hold ECO: 15 cells added, 30 nets to route

=====  ==========================  ============================  ======
round  nets routed                 markers by pass               wall
=====  ==========================  ============================  ======
1      30 changed                  417, 355, then DRT-1231       1240 s
2      30 changed, 1 kept          436, 359, then DRT-1231       1419 s
3      30 changed, 2 kept          451, 360, 345, 2, 1, 1, 0     1572 s
=====  ==========================  ============================  ======

Sign-off (``signoff run signoff/ppm_sync.toml -j 6 --record``) passed the
clocks check and failed hold::

    fail hold/func/FF: -0.010481 ns (at least 0), input_data[19]_reg/QN to u_pipeline.g_aligner[0].u_aligner.current[19]_reg/D; 2 of 9141 endpoints miss, by 0.01326 ns in all
    SIGNOFF FAIL ppm_sync (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup was +0.5 ps at SS and power 85.46 mW, and the budget check passed in
all four runs. The changed top on S11 was not signed off, and the own checks
were stopped once S11 had failed.

The new buffers clock those registers later than before, and the ECO's
hold repair ran on the extracted wires of the old leaves, in which the new
nets have no parasitics, so it did not see the change. The flow's own
report after the route read the same miss (hold -10.5 ps at FF). A clock
change in the ECO needs a route and an extraction before the hold repair,
so the repair moved to the tree stage: a leaf that reaches a register more
than 50 um from its buffer now gets a buffer at its registers' centroid
there (``cts_leaf_reach`` in ``flow/ppm_sync/back_end.tcl``). On S10's tree
that rule buffers the three leaves above and one of 53.4 um. The ECO's
step stays as the last guard. Run S12 is the top built again from the tree
stage with it.

S12: the long leaves buffered in the tree stage
-----------------------------------------------

``make sync-final`` at 8 threads from commit 3b628a1, from S10's placed and
scanned database (started 06:42 UTC). The tree stage buffered the same four
leaves as on S10's tree::

    long leaf clknet_3_2_0_u_pipeline.transit_clk: 8 registers up to 105.8 um away, buffered at (167.8, 105.8) um
    long leaf clknet_3_3_0_u_pipeline.transit_clk: 6 registers up to 73.3 um away, buffered at (225.1, 103.9) um
    long leaf clknet_3_6__leaf_clknet_registers_west: 6 registers up to 53.4 um away, buffered at (101.4, 112.4) um
    long leaf clknet_3_7_0_u_pipeline.transit_clk: 19 registers up to 56.4 um away, buffered at (292.5, 60.8) um

Against the budget views, global route read setup -7.6 ps and hold +10.0 ps
(S10: -13.6 and +3.2), detailed routing ended at 0 markers, and the routed
and extracted database read setup +5.5 ps and hold -5.7 ps. The hold ECO's
clock slew step found no register over 60 ps, and its hold repair added 13
cells (26 nets to route).

The ECO took three rounds again (26 changed nets; DRT-1231 stops naming
``net3807`` and then ``net3785``; the third round clean at 441, 349, 343,
4, 0 markers in 1674 s). Its extraction then read, against the budget
views::

    hold ECO, routed: mode func at slow, setup -1.3 ps, hold 8.6 ps
    hold ECO, routed: mode func at fast, setup 38.4 ps, hold -1.2 ps

The two hold figures under 0 are ``cfg_order[1]`` into ``u_fold2`` and
``u_fold3`` against the budget view's bound, which is 10 ps stricter there
than the budget check. The worst path of the top alone reads +3.9 ps at FF
(``input_beat_index[3]_reg`` to ``u_pipeline.transit_index[3]_reg``).

``signoff run signoff/ppm_sync.toml -j 7 --record`` on S12 had passed
every check but DRC when this record was written (clocks and slack among
them): setup +6.1 ps at SS, hold +3.9 ps at FF and +9.8 ps at SS. It then
ended::

    SIGNOFF PASS ppm_sync: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

with 84.96 mW, and wrote its figures to ``runs/signoff.csv`` (the record
check is not applicable in a run that records). The budget check passed in
all four runs, the four-state run on the final netlists passed, and the
top's scan shift passed (12 chains, 2,118 shift cycles). The tree stage's first database repeated S10's by checksum
(``4_cts_1_tree.odb`` e6535c4c).

The changed top on S12 (``make sync-eco-late``, S12's database with E6)
then ran ``signoff run signoff/ppm_sync_eco.toml -j 4 --record`` (10:21 to
11:13 UTC on 2026-12-28), which ended::

    SIGNOFF PASS ppm_sync_eco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

with setup +6.1 ps at SS, hold +3.9 ps at FF and 85.03 mW, and wrote its
figures to ``runs/signoff.csv``. ``make -k targets`` on the closed design
(F9 and S12, commit 3b628a1 with that file changed) passed every check:

==================================  ==========================================
own check                           S12 with F9
==================================  ==========================================
partition utilization               45.99% at freeze, 47.46% routed
threshold flavours                  pass at both levels
outline                             pass
static IR drop, levels summed       1.648% VDD (0.384 + 1.264), 1.588% VSS
                                    (0.359 + 1.229)
flat setup at SS, ``func``          +6.1 ps
flat hold at SS, FF                 +10.7 ps, +3.9 ps (both modes)
clock offset, partitions to top     +0.3 ps at SS, -2.8 ps at FF
view against the flat partition     safe at SS and FF
port budgets                        pass, every pin of the four placements,
                                    SS and FF, both modes
==================================  ==========================================

The flat timing targets were then run again with the run named
(``FLAT_RUN=S12``, ``FLAT_COMMIT=3b628a1``), for the closed design and, with
the changed partition's sign-off outputs, for the changed design; both pass
in both modes at SS and FF, and their excerpts are
``excerpts/flat_closed_*`` and ``excerpts/flat_changed_*``. The changed
design reads setup +6.1 ps at SS, hold +10.7 ps at SS and +3.9 ps at FF,
and a clock offset of +1.3 ps at SS and -2.2 ps at FF. The other own checks
of the changed design on S12 were not run in this build.
