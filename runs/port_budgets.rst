B1: partition port budgets from the routed top
==============================================

Until release 1.1 every partition input had 450 ps max and 0 min after the
partition's reference register, and every output the same, and nothing
compared the top's side of a port with them. We measured that side on the
routed top of S7 (main's build) and S8 (the release 1.1 checkout), on F8's
views, and set the budgets from it.

Method
------

``scripts/port_budgets.tcl`` runs twice for each corner (SS, FF) and mode
(``func``, ``shift``). The first session reads the routed partition with
the sign-off command's extraction and the partition's SDC, and takes the
reference register that ``at_mean_arrival`` chose, its late and early clock
arrival, and each port's budgets as OpenSTA holds them (``write_sdc`` read
back). The second reads the routed top with its extraction and the
partition's Liberty view. For each of the four instances it adds the
arrival at the instance's clock pin to the reference's own arrival, late for
-max and early for -min, as OpenSTA times a budget with a reference pin.
Then for each pin:

- input: latest and earliest arrival at the pin, less the reference;
- output: the output delay that would give the required time that the top's
  capturing registers put on the pin, that is the reference plus the period
  less the setup uncertainty less the latest required time for -max, and the
  reference plus the hold uncertainty less the earliest required time for
  -min.

The top's nets end at the partition pin in its extraction, which is the
boundary that the budgets are defined at. A pin passes when its -max figure
is at most the budget and its -min figure at least the budget.
``scan_en`` is a constant in both modes and has no figure.

Figures
-------

Worst of the four placements, in ps, from S7 (S8 within 5.3 ps of it on
every group, most on ``rst_n``). Shift gives the same figures as ``func``.

================  ==========  =========  ==========  =========
port group        SS max      SS min     FF max      FF min
================  ==========  =========  ==========  =========
slot_data         448.4       72.6       273.2       35.0
slot_base         375.8       58.1       237.9       32.9
slot_valid        293.9       211.3      177.8       122.1
slot_wrap         230.5       66.7       134.2       37.1
cfg_order         416.7       274.3      278.0       171.2
cfg_frame_syms    351.4       152.3      223.1       87.1
cfg_window        370.8       102.9      209.5       61.8
cfg_restart       217.1       157.1      118.7       74.9
rst_n             396.3       260.7      235.1       143.2
scan_in           459.2       44.1       423.9       28.1
rep_data          232.4       -49.9      136.4       -34.9
rep_valid         238.8       8.3        132.8       -3.5
scan_out          311.8       -57.0      192.2       -34.6
================  ==========  =========  ==========  =========

Against the first budgets, ``scan_in[2]`` of ``u_fold0`` is 9.2 ps over its
450 ps at SS, and the outputs are up to 57 ps under their 0 ps minimum. The
top closed anyway, since its hold ECO put delay behind the partition pins
and the partition's own output paths had slack, but the budgets did not
describe the top (design review DR18).

Budgets
-------

Each group's -max budget is its worst figure over S7 and S8, both corners
and both modes, plus 25 ps, and its -min budget the worst less 15 ps, both
rounded outward to 5 ps. Two builds of the top from the same views differ by
5.3 ps at most, and a rebuild on new views moves the top's port buffers and
repair, so the margins allow about two buffer steps. ``scan_en`` keeps 450
and 0. The budgets are written per group in both partition SDCs, with the
figure in the comment, and the sign-off configurations of the partition and
of the changed partition hold them per group under ``[[timing.port]]``.

F8 against the new budgets (``signoff run --only timing``) misses hold at
its outputs at FF::

    fail output_hold/func/FF: -0.022038 ns (at least 0), u_search.history[4][23]_reg/QN to scan_out[6]; 24 of 29 endpoints miss, by 0.3254 ns in all
    fail output_hold/func/TT: -0.000298 ns (at least 0), u_search.history[4][23]_reg/QN to scan_out[6]; 1 of 29 endpoints miss, by 0.000298 ns in all

So the partition was built again against them (run F9).

Check
-----

``make targets-budgets`` runs the measurement on the final databases and
fails on any pin outside its budget, for the closed and the changed design
alike. ``make targets-budgets-tight`` sets the ``slot_data`` -max budget
1 ps under the worst figure of the SS run and must see the check fail. On
S7 with the new budgets all four runs passed, and the tight run failed as
it should::

    budget override: max 447.4 ps on 64 ports matching slot_data*
    FAIL u_fold0/slot_data[23] input: top max 448.4, min 405.1 ps against budget max 447.4, min 20.0000 ps
    FAIL u_fold1/slot_data[23] input: top max 448.1, min 404.9 ps against budget max 447.4, min 20.0000 ps
    FAIL port budgets, mode func, corner SS: 2 partition pins outside their budgets

Not covered
-----------

- The figures count from the late clock at the partition pin for ``-max``
  and the early one for ``-min``. The top's own timing counts the capture
  clock early with credit for the common path, which is tighter by the pin's
  clock spread past the common path (16.4 ps at SS and 10.0 ps at FF on S9,
  run B2).
- The figures come from the Liberty view of the partition at its pins, and
  the view's pin capacitance stands in for the partition's own port net.
- ``scan_en`` is not timed in either mode, since both hold it constant.

B2: the reference as the top clocks it
--------------------------------------

B1 took the reference register's clock arrival from the partition's own
sign-off session. There the partition's SDC puts its port driver on every
input, the clock port too, so the arrival holds the driver's delay. At the
top the partition's clock pin is driven by the top's tree, whose arrival at
the pin the check adds, so the driver was counted twice. On F9 the
reference read 293.7 ps late and 254.1 ps early at SS in sign-off, and
278.8 ps and 241.7 ps from the clock pin with no driver and the top's 32 ps
of clock slew (FF: 173.7 and 151.2, against 167.7 and 146.5).

The view session of each corner now measures the reference so and writes
it beside the views (``ppm_fold_reference_SS.txt`` and the others), and the
check counts from it. The register that ``at_mean_arrival`` picks changes
with the driver (``bin_values[178]_reg`` in sign-off, ``bin_values[190]_reg``
here at SS), but both sit at the mean. The reference step still reads the
budgets and uncertainties from sign-off's session, and the log prints both
references::

    reference with the port driver: bin_values[178]_reg/CLK late 293.7 early 254.1 ps; at the top: bin_values[190]_reg/CLK late 278.8 early 241.7 ps at 32 ps of clock slew

Inputs now read later against ``-max`` and outputs earlier against
``-min``. S7 with F8's views still passes in all four runs, but with less
margin than B1 gave (worst margin per side, in ps):

================  ========  ========  ========  ========
port group        SS max    SS min    FF max    FF min
================  ========  ========  ========  ========
slot_data         12.9      64.1      196.4     19.6
slot_base         15.5      54.5      161.6     22.5
slot_valid        12.3      117.8     136.7     21.6
slot_wrap         15.8      58.2      120.3     21.7
cfg_order         14.6      130.8     161.6     20.8
cfg_frame_syms    14.8      93.8      151.5     21.7
cfg_window        15.5      69.3      185.0     21.4
cfg_restart       14.2      113.6     120.9     24.4
rst_n             14.9      147.2     184.4     22.8
scan_in           12.1      45.6      55.6      22.7
rep_data          41.3      3.7       129.1     25.5
rep_valid         40.0      16.8      137.6     12.0
scan_out          41.9      6.5       153.3     35.8
================  ========  ========  ========  ========

The budgets were left as they are, since F9 is closed against them. S9
fails on 13 pins at SS in both modes, against 5 with B1's reference:
``rst_n`` reads 514.4 ps against 425 (``u_fold2``), ``slot_data`` 526.2
against 475 (``u_fold0``) and ``slot_valid`` 326.9 against 320. FF passes.
These runs used the committed ``scripts/port_budgets.tcl`` on copies of the
S7 and S9 databases and their sign-off outputs, with the reference files
written by ``flow/common/views.tcl`` for F8 and F9.

