S6: the top's chains stitched by clock leaf, hold margin back to 10 ps
======================================================================

S5 held 3,676 hold buffers, against 1,304 in S4. Its hold margin before
routing was 20 ps, and 1,822 of the buffers sat on scan hops: 905 between two
flops on one clock net, which fell short of 8 ps of uncertainty and 20 ps of
margin, and 917 between two leaves of the tree, because the top's chains were
stitched by clock net before the tree was built and the tree builder then
split each net into leaves with different clocks.

Changes
-------

* The tree step stitches the top's chains again after the balance, as the
  partition's are: leaves west to east, their flops south to north, cut into
  twelve chains of 349 or 350 flops, and within a chain the leaves from the
  latest clock to the earliest. A chain still starts at the last partition's
  scan output and ends at the port's buffer. ``repair_design`` crashed after
  these edits (signal 11 in ``findFlatDbNet``) and ``repair_timing`` stopped
  on the old estimates (EST-0104), so the estimates are made again and the
  long hops are left to the repair after global routing.
* The hold margin before routing is 10 ps again.
* The views are those of V2 (``view_accuracy.rst``), whose input checks are
  safe between their slew points.

A trial of the tree step alone on S5's placement gave the same figures as the
build: 395 hold endpoints and 752 hold buffers at the tree, against 3,005 and
3,565 in S5.

First build
-----------

The top was built again from its floorplan at commit 3b0b74d (8 threads).

=====================  ==========  =========
stage                  setup (ps)  hold (ps)
=====================  ==========  =========
tree, after repair     +8.4        +9.1
global route           +22.3       +9.9
routed, extracted      +15.0       -2.6
=====================  ==========  =========

Hold lost 12.5 ps from global route to extraction, as in S5 (20.0 to 7.7 ps),
so the 5 ps of S4 on which the margin of 10 ps rested no longer holds. The
hold ECO added 26 buffers in mode ``func`` and routed the top again, and the
final reports then showed::

  func   slow     setup    15.9 ps  hold     9.8 ps
  func   fast     setup   217.9 ps  hold     2.7 ps
  shift  fast     setup  9314.6 ps  hold    -1.6 ps

The miss in mode ``shift`` is an input port path (``in_data[11]`` to
``u_input.port_data[11]_reg/D``). The port budgets count from the mean clock
arrival of the registers, and with ``scan_en`` high every clock gate passes
the clock, so that mean is 4.3 ps earlier in mode ``shift`` (309.4 against
313.7 ps at FF). The hold ECO had repaired mode ``func`` only. S5 had hidden
this with its 20 ps margin.

Fix: the hold ECO repairs each mode that the level lists. After the repair in
mode ``func`` the shift constraints are read over the functional ones and
hold is repaired again. Read so on the first final database, the shift mode
gave -1.2 ps at FF (-1.6 ps alone), so the 3 ps margin covers the difference.

The ECO was run again from the routed database with both modes (commit
122a9dc). It added 26 buffers in mode ``func`` and 2 in mode ``shift``
(``mode shift: hold -1.9 ps before repair``), and the final reports read
setup +12.9 ps at SS and hold +2.1 ps (``func``) and +8.6 ps (``shift``) at
FF. Sign-off then failed on one pin::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 1 pins over; worst input_base[16]_reg/D 0.3216 ns (at most 0.32)

The pin hangs on a 182 um net from a placement buffer (``place3158``,
BUFx3) in the east strip to ``input_base[16]_reg`` in the channel. The
repair after global routing had passed it, and extraction put it 1.6 ps over
the limit. The top's hold ECO now runs ``repair_design`` on the extracted
wires with a 10% margin before the hold repair (commit 98d59a0), which added
one buffer on that net.

Result
------

The third ECO run (98d59a0, 1 repair buffer and 28 hold buffers, routed again
with 0 markers) gave in the final reports:

=======  =======  ===========  =========
mode     corner   setup (ps)   hold (ps)
=======  =======  ===========  =========
func     SS       +14.5        +21.8
func     FF       +218.6       +2.4
shift    SS       +9,127.6     +15.8
shift    FF       +9,315.4     +8.6
=======  =======  ===========  =========

Hold buffers by class (``scripts/hold_buffer_classes.py`` on the final
database):

=====================  =======  =======  =======
class                  S4       S5       S6
=====================  =======  =======  =======
port paths             196      242      191
partition ports        322      113      52
scan hops              107      1,822    111
  on one clock net     0        905      0
functional paths       679      1,499    507
all                    1,304    3,676    861
=====================  =======  =======  =======

Every scan hop that still has a buffer joins two leaves. Setup at SS fell
from +31.8 ps in S5 to +14.5 ps. The worst path starts at
``u_fold_sram.port_data[4]_reg``, whose output now also drives a scan hop,
with 11.7 fF and 155 ps of slew on it.

.. image:: images/s6_sync_routed.png

Sign-off
--------

``signoff run signoff/ppm_sync.toml`` on the final database passed 29 checks,
electrical included, and failed ``record``, which compares with the figures
recorded for S5::

  FAIL  record       15 of 17 items passed
        fail cell_area_um2: 3899.3, recorded as 4091.8 (within 81.8)
        fail wire_length_um: 2.1868e+05, recorded as 2.1035e+05 (within 4.21e+03)

Sign-off read setup +14.5 ps at SS and hold +2.4 ps at FF, 86.45 mW on the
workload, IR drop 1.297% and 26,204 placed cells (S5: 28,868). Run again with
``--record``, which renews ``runs/signoff.csv`` with S6's figures, it gave
SIGNOFF PASS with 29 checks (``excerpts/s6_ppm_sync_signoff.txt``).
The scan shift simulation of the top with F6 passed (12 chains, 2,118 shift
cycles).

Own checks
----------

``make -k targets`` on S6 with F6 (flat timing on one joined SPEF, every
loaded driver annotated):

=======  =====  ===========  =========  ====================
corner   mode   setup (ps)   hold (ps)  offset, fold to top
=======  =====  ===========  =========  ====================
SS       func   +14.5        +23.0      -2.5 ps
SS       shift  +9,105.5     +23.0      -2.5 ps
FF       func   +218.3       +2.4       -5.2 ps
FF       shift  +9,309.3     +2.4       -5.2 ps
=======  =====  ===========  =========  ====================

``targets-view`` passed at SS and FF, and outline, SLVT share and IR sum
passed. Utilization failed as in F6 (48.38% routed), since the partition is
unchanged. In S5 the offset was +7.2 ps at SS and +1.5 ps at FF.

Hold from global route to extraction
------------------------------------

Hold at FF fell from +10.3 ps at global route to -2.6 ps on the extracted
routed top. ``scripts/hold_clock_split.tcl`` lists the 400 worst hold paths
at FF, each with the launch register's early clock arrival and the capture
register's late one, once on the global-route estimate and once on the
extracted SPEF (both on S6's own databases). Of the 241 endpoints in both
lists, the worst ones lose their hold in the clock, not in the data:

=======  ======  ======  =======  ========  ===================================================
routed   global  change  launch   capture   path
=======  ======  ======  =======  ========  ===================================================
-1.8     +10.8   -12.5   -6.9     +1.9      ``input_beat_valid[0]_reg`` to a correlator B scan in
-1.5     +12.9   -14.4   -10.5    +2.0      ``g_report[3]`` word to ``words[12]_reg``
-0.6     +13.1   -13.6   -9.3     +1.6      ``fold_index[3]_reg`` to ``u_fold_sram.input_index[3]_reg``
-0.3     +14.6   -15.0   -8.1     +4.1      ``frame[11]_reg`` to ``u_output.status_data[19]_reg``
-0.0     +12.2   -12.2   -9.1     +0.9      ``fold_last_frame_reg`` to ``u_fold_sram.input_last_reg``
=======  ======  ======  =======  ========  ===================================================

On these paths the launch clock arrives 7 to 10 ps earlier after extraction
and the capture clock 1 to 4 ps later, so 9 to 14 ps of skew appear between
two leaves that the estimate held close. Over all 238 register paths the
mean change is only -1.0 ps of clock and -1.2 ps of data. The estimate is
therefore uneven between leaves rather than biased. The partition shows the
same on F6: its worst scan hop lost 15.7 ps, 8.5 ps of it in the clock. The
hold ECO on extracted wires covers this; no correction of the estimate is
made.

Not done
--------

* S6 has not run from a clean checkout and is not part of release 1.0.
* The changed top on S6 (``signoff/ppm_sync_eco.toml``) was not run to the end.
* ``repair_design`` after the new scan order crashes in the tree step, so
  the long hops wait for the repair after global routing.
