F4: ppm_fold at RTL freeze, with a hold ECO after routing
==========================================================

The partition was built again from synthesis on the frozen RTL (the window-sum
arrays packed, so that its register names agree with the netlist's), with
``make fold-final fold-views`` at 6 threads. The floorplan script sized the
core from the frozen netlist at 46%: 27,699 cells of 3,953 um2 and 1,404 um2
of SRAM in a core of 118.206 x 98.550 um, one site narrower than in F2.

Three faults came up on the way, each fixed in the flow:

* The clock tree step stopped in its walk over the free-running tree::

    Error: cts.tcl, 44 invalid command name "NULL"

  The builder now adds dummy loads, which are tree buffers with an open
  output. The walk skips them.
* Hold was repaired to 15 ps at global route (10 ps in F3), and still came out
  at 4.7 ps at FF after extraction, on scan hops from a register on an early
  clock branch to one 28 ps later::

    g_group[18].u_group.g_bin[3].hit_reg/QN -> bin_values[240]_reg/SI   4.7 ps (MET)

  The global-route estimate puts the branches up to 10 ps closer than the
  extracted wires do, so a larger margin before routing buys little. A hold
  ECO stage (``flow/common/eco.tcl``) now extracts the routed database and
  repairs hold on it to 12 ps: 17 endpoints, 14 buffers.
* The first ECO routed only the new cells' nets. Incremental global routing of
  a database read from disk routes every net again, and detailed routing then
  laid new wires over the old ones: 336,356 markers half way through its first
  pass, 751,855 at 80%, so the run was stopped. The ECO now removes every
  signal wire and routes the partition again in full on the new guides: 7,941,
  1,054, 550, 8 and 0 markers in 34 minutes.

===============  =========  =====  =========  ========  =====  ==========================
stage            WNS (ps)   TNS    hold (ps)  overflow  DRC    area
===============  =========  =====  =========  ========  =====  ==========================
placement        +39.0      0      +10.9      ``-``     ``-``  46.7% of the core
clock tree       +11.7      0      +12.9      ``-``     ``-``
global route     +6.1       0      +15.0      0         ``-``
routed, RCX      +27.8      0      +4.7 (FF)  0         0
hold ECO, RCX    +27.1      0      +7.4 (FF)  0         0      2,414 hold buffers
===============  =========  =====  =========  ========  =====  ==========================

The full reroute took hold to 7.4 ps, not the 12 ps it was repaired to, since
the new wires moved the tree's branches again. That is above the 5 ps kept for
the partition's share of flat timing. The views written after the ECO differ
from those before it by under 0.4 ps in the clock tree latencies and by 1.1
um2 in area, and the LEF is unchanged. The top of run S4 was built on the
views from before the ECO and is signed off with those from after it.

Placement utilization is 46.7% of the core with the spare cells and the repair
buffers (46.0% of the frozen netlist at floorplan).

.. image:: images/f4_fold_routed.png
