Integration notes
=================

``ppm_sync`` is one hard block with its own grid
from M1 to M9. It sits between the detector front-end, which abuts its west
edge, and the SCPPM decoder across a channel on its east edge. Four copies of
the partition ``ppm_fold`` are built inside it and are not seen by the chip.
The ports, packets and registers are in the interface note (Interface of the
PPM synchronizer). This note gives what the chip needs around them.

Outline and pins
----------------

========================  ====================================================
item                      value
========================  ====================================================
die                       326.43 x 217.62 um, west to east
partition outline         120.366 x 100.710 um, four copies in a 2 x 2 array
slot stream, ``clk``      west edge, within 5 um of the horizontal channel's
                          centre line, M4 and M6
``rst_n``, ``scan_*`` in  west edge
beats ``out_*``           south half of the east edge
``scan_out``              east edge
signal layers             M1 to M7
supply                    M8 horizontal and M9 vertical straps over the die
========================  ====================================================

Timing
------

There is one clock, ``clk``, at 909 ps in mode ``func`` and 10 ns in mode
``shift`` (``scan_en`` high). The budgets count from the mean clock arrival at
the block's registers, at every corner.

==================  =========  =========  ==================================
ports               min (ps)   max (ps)   note
==================  =========  =========  ==================================
``in_*`` inputs     0          365        from the abutting front-end
``rst_n``, scan in  0          365        same edge
``out_*`` outputs   0          455        before the next edge, across the
                                          channel
``scan_out``        0          455
==================  =========  =========  ==================================

Every port is driven or loaded as a BUFx4 with 10 fF. Every input goes first
to a register (stage P), and every output comes from a register (stage O).
The latency from the cycle in which a data beat's last slot is on ``in_`` to
the cycle in which the beat is on ``out_`` is 6 cycles for every beat, flags
included.

The clock arrives at the registers as below, from the flow's reports of S8
and F8 in release 1.1 (late arrival in mode ``func``, ps). The earliest
figures at the top are the fold SRAM's clock pin, which is clocked 100 ps ahead at SS, and the partition's
figures count from its own ``clk`` pin.

=======  ===========================  ================================
corner   top registers, min to max    partition registers, min to max
         (mean)                       from its pin (mean)
=======  ===========================  ================================
SS       297.7 to 596.3 (575.0)       275.3 to 318.7 (294.4)
TT       224.8 to 449.7 (433.6)       203.4 to 235.0 (217.4)
FF       183.0 to 366.8 (353.3)       162.4 to 188.2 (174.0)
=======  ===========================  ================================

In flat timing of S8 with F8 the partitions' registers average 2.7 ps later
than the top's at SS and 2.6 ps earlier at FF.

Reset is synchronous and active low, and must be held for at least 4 cycles.
A beat in the first cycle with ``rst_n`` high is ignored, and beats are taken
from the second.

Size
----

============================  ==========  =================================
level                         placed      note
                              cells
============================  ==========  =================================
``ppm_fold`` (F8), each       28,399      with taps, spares and the tree
``ppm_fold`` changed (E4)     28,288
``ppm_sync`` own cells (S8)   26,351      the same in the changed design
whole block, closed           139,947     the top and four partitions
whole block, changed          139,503
============================  ==========  =================================

Sign-off counts 125,650 logic cells over all levels of the closed block and
125,482 in the changed one, without taps, fill and spares.

Power
-----

The supply is assumed to come from VDD and VSS bumps on a 50 um pitch over
M9, with a VDD and VSS pair over the fold SRAM in the north-east corner, which
draws about 3.2 W/mm\ :sup:`2`. The 3% static drop is shared as 2.4% from the
bumps to the partitions' pins and 0.6% inside each partition. The SRAM powers
used are 3 mW for each 256x64 and 9 mW for the 256x256.

Scan
----

There are 12 chains, ``scan_in[i]`` to ``scan_out[i]``. Chain *i* runs through
chain *i* of ``u_fold0`` to ``u_fold3`` and then a twelfth of the top's own
flops. Shift runs at 100 MHz. The scan flops have only an inverting output, so
a chain inverts once at every flop.

Hand-off views
--------------

``make views`` builds four sets under ``build/views/``: ``ppm_fold`` and
``ppm_sync`` as closed, and ``ppm_fold_eco`` and ``ppm_sync_eco`` after the
late change. It reads the final outputs of both levels' flows and of the late
change and builds none of them, so those must have run first. A set is
refused when a file is missing, when a partition's views are older than its
database, when a top is older than its partition, or when an input changes
while the set is built. Every session is single-threaded, and
``make -j2 views`` builds the closed and the changed sets side by side.

Each set holds the files below, where ``NAME`` is ``ppm_fold`` or
``ppm_sync``. The partition sets are also what the chip's flat timing needs
for the four partition instances.

==============================  ===============================================
file                            contents
==============================  ===============================================
``NAME.gds``                    routed layout (the top's includes the
                                partition's GDS)
``NAME.def``                    routed layout
``NAME.lef``                    abstract of the routed block
``NAME_SS.lib`` (TT, FF)        timing model at each corner
``NAME.v``                      routed netlist, without fillers
``NAME.spef``                   parasitics for every corner
``NAME_func_SS.sdc`` (TT, FF)   constraints of mode ``func`` at each corner
``NAME_shift_SS.sdc`` (TT, FF)  constraints of mode ``shift`` at each corner
==============================  ===============================================

What each view rests on:

- The GDS has empty cells for both SRAMs, because the macros ship no layout.
  The chip must fill them.
- There is one SPEF, because the kit has one set of extraction rules and the
  same parasitics serve SS, TT and FF.
- The partition's LEF and Liberty are those of its own flow (see the
  partition timing view below). The top's are written in the same way, one
  corner a session, on the partition's Liberty of the same set. They are
  timed with the same slew at ``clk`` (32, 24 and 19 ps at SS, TT and FF)
  and without the SDC's port driver.
- The changed top is the closed top's database, with its netlist, DEF and
  SPEF. Its GDS contains the changed partition, and its Liberty and SDCs are
  written on the changed partition's view.
- Both SRAMs have typical timing models only, which every SDC derates by 10%
  at every corner. Each port path starts or ends at a register, so the
  Liberty views do not time through an SRAM, but any slack that the hand-off
  SDCs give on a path through an SRAM is an estimate.

Port budgets
~~~~~~~~~~~~

The committed SDCs count the port budgets from the layout's mean register
clock arrival, which they resolve through the sign-off installation when they
are read. The hand-off SDCs carry that arrival as numbers instead, so they
read in plain OpenSTA. ``scripts/handoff_sdc.tcl`` reads the layout with the
committed SDC at each corner, takes the register clock pin that the budgets
count from, and writes its clock arrival into the budget lines. Every other
line of the committed SDC is kept. Each hand-off SDC names its reference
register, sets a propagated clock and holds at its own corner only.

An input's ``-max`` is the budget plus the reference's late arrival, and its
``-min`` is the budget plus the early arrival. An output's ``-max`` is the
budget less the late arrival, and its ``-min`` is the budget less the early
arrival. The top's budgets are 365 ps for its inputs and 455 ps for its
outputs, with 0 as the minimum. The partition's budgets are set per port
group from the top's side of each port (below). The hand-off SDCs are read
with the kit's sequential libraries as sign-off reads them, without the
condition on the clock gates' falling arc, so that in mode ``shift`` the
gated registers keep their clock. An integrator timing mode ``shift`` with
the kit's libraries as shipped will see the gated registers unclocked.

Partition budgets
~~~~~~~~~~~~~~~~~

The top's side of every partition port is measured on the routed top with
the sign-off extraction, in each of the four placements at SS and FF in both
modes, against the partition's reference register (``make targets-budgets``).
For an input it is the arrival at the partition pin, and for an output the
output delay that the top's capturing registers ask for, both counted from
the reference, late for ``-max`` and early for ``-min``. At the top the
reference register is clocked from the partition's clock pin, with no port
driver and with the top's clock slew. The partition's view session measures
it so and writes it beside the views (``ppm_fold_reference_SS.txt`` and the
others). On F13 it reads 280.8 ps late at SS, against 294.6 ps in the
partition's own sign-off, which counts the port driver of the partition's
SDC in as well. The budgets are the worst figures of S7 and S8 with 25 ps
added on ``-max`` and 15 ps taken off ``-min``, rounded outward to 5 ps.
Those figures were measured from the sign-off reference (run B1). Counted
from the top's reference (run B2), S7's inputs lie 12.1 to 15.8 ps under
their ``-max`` budgets at SS, and ``rep_data`` 3.7 ps over its ``-min``
budget at SS. ``scan_en`` is constant in both modes and keeps the first
budgets.

The top is closed against budget views of the partition
(``ppm_fold_budget_SS.lib`` and the others), which the view session writes
beside the partition's own views. In them each input's setup and hold check
and each output's early arc is bounded by the pin's budget, and so is each
output's late arc except at ``scan_out``. A scan output feeds the next
partition's scan input, whose bound already counts from the launching edge,
and the flow times shift at the functional period. With both bounds the
path would need 966 ps of a 909 ps cycle. The top's timing of an input
counts the capture clock early with credit for the common path, where the
budget check counts from the late clock at the pin, so the budget views
hold inputs tighter than the check does (16.4 ps at SS and 10.0 ps at FF on
S9). Sign-off and the hand-off read the partition's own views.

The table gives each group's budgets and its worst figure with the placement, in ps, on S7 with
F8's views (``make targets-budgets``, run B1), as printed by ``scripts/port_budgets_table.py --rst``.
S8 lies within 5.3 ps of it on every group.

==============  ==========  ==========  =============  =============  =============  =============
port group      budget max  budget min  SS max         SS min         FF max         FF min       
==============  ==========  ==========  =============  =============  =============  =============
cfg_frame_syms  380         70          351.4 u_fold0  152.3 u_fold2  223.1 u_fold0  87.1 u_fold2 
cfg_order       445         155         416.7 u_fold0  274.3 u_fold2  278.0 u_fold0  171.2 u_fold2
cfg_restart     245         55          217.1 u_fold0  157.1 u_fold2  118.7 u_fold1  74.9 u_fold2 
cfg_window      400         45          370.8 u_fold1  102.9 u_fold3  209.5 u_fold1  61.8 u_fold3 
rep_data        260         -65         232.4 u_fold1  -49.9 u_fold2  136.4 u_fold1  -34.9 u_fold2
rep_valid       265         -20         238.8 u_fold0  8.3 u_fold3    132.8 u_fold0  -3.5 u_fold3 
rst_n           425         125         396.3 u_fold0  260.7 u_fold3  235.1 u_fold0  143.2 u_fold3
scan_en         450         0           untimed        untimed        untimed        untimed      
scan_in         485         10          459.2 u_fold0  44.1 u_fold0   423.9 u_fold0  28.1 u_fold0 
scan_out        340         -75         311.8 u_fold1  -57.0 u_fold3  192.2 u_fold1  -34.6 u_fold3
slot_base       405         15          375.8 u_fold0  58.1 u_fold2   237.9 u_fold0  32.9 u_fold2 
slot_data       475         20          448.4 u_fold0  72.6 u_fold1   273.2 u_fold0  35.0 u_fold1 
slot_valid      320         105         293.9 u_fold1  211.3 u_fold3  177.8 u_fold1  122.1 u_fold3
slot_wrap       260         20          230.5 u_fold1  66.7 u_fold3   134.2 u_fold1  37.1 u_fold2 
==============  ==========  ==========  =============  =============  =============  =============

The same check on S15, the top on F13 closed against the budget views, counted
from the reference as the top clocks it (``make targets`` in the build of S15,
commit 0929ea5), finds every pin of the four placements within its budgets at
SS and FF in both modes. The worst figures, in ps:

==============  ==========  ==========  =============  =============  =============  =============
port group      budget max  budget min  SS max         SS min         FF max         FF min
==============  ==========  ==========  =============  =============  =============  =============
cfg_frame_syms  380         70          330.5 u_fold0  155.1 u_fold3  193.8 u_fold0  88.1 u_fold2
cfg_order       445         155         407.7 u_fold2  264.4 u_fold2  239.4 u_fold0  172.8 u_fold2
cfg_restart     245         55          174.4 u_fold1  137.9 u_fold3  107.1 u_fold1  69.2 u_fold3
cfg_window      400         45          309.9 u_fold0  112.9 u_fold3  167.7 u_fold0  64.1 u_fold3
rep_data        260         -65         219.5 u_fold1  -41.1 u_fold0  141.2 u_fold1  -27.4 u_fold0
rep_valid       265         -20         243.3 u_fold0  34.5 u_fold3   139.3 u_fold0  8.2 u_fold3
rst_n           425         125         332.9 u_fold0  263.0 u_fold2  201.8 u_fold0  142.6 u_fold2
scan_en         450         0           untimed        untimed        untimed        untimed
scan_in         585         10          450.7 u_fold0  54.9 u_fold0   426.2 u_fold0  38.5 u_fold0
scan_out        340         -75         252.2 u_fold1  -42.2 u_fold3  153.4 u_fold1  -33.5 u_fold3
slot_base       405         15          326.7 u_fold0  65.6 u_fold2   222.9 u_fold1  35.5 u_fold2
slot_data       475         20          380.4 u_fold1  81.9 u_fold1   240.9 u_fold1  39.4 u_fold1
slot_valid      320         105         235.7 u_fold1  188.4 u_fold2  163.4 u_fold1  124.3 u_fold2
slot_wrap       260         20          212.3 u_fold0  76.7 u_fold3   146.5 u_fold0  42.1 u_fold3
==============  ==========  ==========  =============  =============  =============  =============

Both tables give the budgets of their runs. Since commit 7110903 the
``scan_in`` group's ``-max`` budget is 585 ps, 125 ps over its worst figure
of run B1: into ``u_fold0`` the top drives ``scan_in`` from its port over a
100 um feed-through whose route moved its delay by tens of ps between runs
(design review DR19), and the partition's own view leaves about 230 ps of
setup room at those pins beyond 485 ps.

Each partition hand-off SDC counts its budgets from the reference register
below, in the partition's own frame, with its port driver. An input's
``-max`` is its group's budget plus the late arrival and its ``-min`` the
budget plus the early arrival; an output's ``-max`` is the budget less the
late arrival and its ``-min`` the budget less the early arrival. The tables
give the reference for F13 and E10 (``make -j2 views``, parts ``ppm_fold``
and ``ppm_fold_eco``, in the build of S15), in ps. Mode ``shift`` reads the
same register as ``func``.

Closed partition (``ppm_fold``, F13):

=========  ======  ==========================  =======  =======
mode       corner  reference register          early    late
=========  ======  ==========================  =======  =======
``func``   SS      ``bin_values[198]_reg``     254.460  294.639
``func``   TT      ``bin_values[2163]_reg``    188.488  217.484
``func``   FF      ``bin_values[162]_reg``     151.382  174.048
``shift``  SS      ``bin_values[198]_reg``     254.460  294.639
``shift``  TT      ``bin_values[2163]_reg``    188.488  217.484
``shift``  FF      ``bin_values[162]_reg``     151.382  174.048
=========  ======  ==========================  =======  =======

Changed partition (``ppm_fold_eco``, E10):

=========  ======  =================================  =======  =======
mode       corner  reference register                 early    late
=========  ======  =================================  =======  =======
``func``   SS      ``bin_values[1788]_reg``           254.409  294.042
``func``   TT      ``u_window_sum.held[88]_reg``      187.308  217.986
``func``   FF      ``bin_values[339]_reg``            151.142  173.612
``shift``  SS      ``bin_values[1788]_reg``           254.409  294.042
``shift``  TT      ``u_window_sum.held[88]_reg``      187.308  217.986
``shift``  FF      ``bin_values[339]_reg``            151.142  173.612
=========  ======  =================================  =======  =======

The top's hand-off tables below come from S15 (``make -j2 views`` in the
build of S15, commit 0929ea5, 04:59 to 05:41 UTC on 2026-12-30), in ps. Mode
``shift`` reads the same reference register as ``func``:
``u_fold_sram.read_word[73]_reg`` at SS, ``u_fold_sram.fresh_word[192]_reg``
at TT and ``g_report[0].u_report.second_energy[15]_reg`` at FF.

Closed top (``ppm_sync``):

=========  ======  =======  =======  =========  =========  ==========  ==========
mode       corner  early    late     input max  input min  output max  output min
=========  ======  =======  =======  =========  =========  ==========  ==========
``func``   SS      507.058  581.205  946.205    507.058    -126.205    -507.058
``func``   TT      383.393  437.839  802.839    383.393    17.161      -383.393
``func``   FF      313.072  356.122  721.122    313.072    98.878      -313.072
``shift``  SS      507.058  581.205  946.205    507.058    -126.205    -507.058
``shift``  TT      383.393  437.839  802.839    383.393    17.161      -383.393
``shift``  FF      313.072  356.122  721.122    313.072    98.878      -313.072
=========  ======  =======  =======  =========  =========  ==========  ==========

The changed top has the same figures as the closed top, because it is the
same database.

``make views`` checks each hand-off SDC. No line may read the sign-off
installation, and each SDC is timed by ``sta`` on the set's netlist, SPEF and
Liberty in a mount namespace in which ``/opt/signoff`` is empty. The worst
setup and hold slack of the design and of every data port must agree within
0.1 ps with the committed SDC on the layout. In the build of release 1.1 all
24 SDCs agreed within 0.002 ps, on 274 slacks for each partition SDC and 322
for each top SDC; in the build of S15 the 12 top SDCs agreed within 0.002 ps
on 322 slacks each. ``make views-bad`` shows the check failing on the committed SDCs and
on input budgets moved by 0.2 ps.

Partition timing view
---------------------

The top times ``ppm_fold`` from its Liberty views, one for each corner, which
``flow/common/views.tcl`` writes from the routed partition and its SPEF. The
view is written with the partition's own derates (0.95 early, 1.05 late, 0.90
and 1.10 on the ring SRAMs), from the clock at the partition's pin, with the
slew that the top's tree gives it there:

======  ===============
corner  clock slew (ps)
======  ===============
SS      32
TT      24
FF      19
======  ===============

Each output has two clock-to-output arcs, one with the late and one with the
early arrivals, measured at every load of the table. Each input has setup and
hold tables over its own slew from 5 to 480 ps, because the top drives the
partition's inputs with 9 to 302 ps of slew at FF and 19 to 369 ps at SS, and
a check moves by up to 37 ps at FF and 48 ps at SS between 5 and 320 ps. The
two arcs of an output carry a condition on ``scan_en`` that is always true,
so that OpenSTA keeps both.

The top's SDC therefore does not apply its 5% to the view again. What the
view cannot carry is the linear interpolation between the loads of its tables,
up to 0.7 ps at 32 fF, and the SDC covers it with these derates on the view's
cell delays:

=====  ======  =============
side   derate  measured need
=====  ======  =============
early  0.997   0.9972
late   1.003   1.0021
=====  ======  =============

The figures are those of run V1, made with ``scripts/view_accuracy.tcl``. It
times the flat partition and the view from the same clock port into the same
loads and input slews, with the top's derate lines, and fails where the view
is optimistic at any output or input. The views and the SDC must be used
together. Under these derates the earlier single-arc view puts the
partition's outputs up to 24 ps later than the flat partition does, and
overstates the hold slack at its inputs by up to 16 ps.

Late change
-----------

The guard-window energy of each partition skips the first guard slot, as the
link team asked, so it sums M/4 - 1 slots. The change is an ECO on the closed
partition (run E4 in release 1.1), the same in all four instances since they
are one master. The partition keeps its outline, pins, pin order and LEF, and
the top keeps its netlist, placement and wiring. Only the top's GDS takes the
changed partition. The ECO adds 114 instances, removes 225, resizes 11, moves
1 and rewires 78, and 750 nets are routed again; the list is in the run record
(``runs/excerpts/e4_changed_instances.txt``). Both partitions' views are
handed over. When the first guard slot carries no afterpulse counts, the new
window cannot tell the true phase from the one before it (design review
DR17).
