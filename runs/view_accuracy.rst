V1: partition view against the flat partition
=============================================

The top times the four ``ppm_fold`` instances from the partition's Liberty
views. We compared those views with the routed partition itself (its
sign-off netlist and SPEF of run F4, at SS and FF) to see how far the top's
view of each port is from flat timing, and rebuilt the views until the two
agreed.

Cause
-----

The views of F4 came straight from OpenSTA's ``write_timing_model``. Its
source and a trial with a 1.5 late derate (same model out) show what it does:

* It sets the SDC's derates aside while it builds the model, so every arc is
  underated.
* It keeps one clock-to-output arc per output, made from the late arrival.
* Each setup and hold check is a single value, for an ideal input edge.
* The partition was timed with an ideal clock edge at its pin.

The top's SDC then applied 0.80 to the view's early delays. Timed as the top
times it (top derate lines, the top's 19 ps clock slew at the partition pin at
FF, 4 fF load), the old view was far from flat timing in both directions::

  FIGURE output_early_view_minus_flat min   -33.8  max   -25.4  mean   -27.9  (58)
  FIGURE output_late_view_minus_flat  min     0.7  max     2.0  mean     1.1  (58)
  FIGURE input_setup_slack_view_minus_flat min     6.1  max     6.9  mean     6.4  (106)
  FIGURE input_hold_slack_view_minus_flat min    14.3  max    16.0  mean    15.4  (106)
  FAIL the view is optimistic against the flat partition at FF

The outputs were 25 to 34 ps too early for hold, which is pessimism the top
paid for with hold buffers. The input checks were optimistic, for hold by
about 15 ps at FF and 29 ps at SS, because the derates and the clock slew
inside the partition were missing. With the slews that the top really drives
into the partition (median 87 ps at FF and 138 ps at SS), setup at the inputs
read 19 to 40 ps optimistic, since a slow input edge moves the flop's setup
and hold by up to 37 ps at FF and 48 ps at SS.

Fix
---

``flow/common/views.tcl`` still calls ``write_timing_model`` for the view's
structure, and then times the partition again with its derates in place:

* the clock at the partition's pin gets the slew of the top's tree there
  (32, 24 and 19 ps at SS, TT and FF, read on the top of S4);
* every output is timed at each load of its table less its pin capacitance,
  with the SPEF read again after each load, and gets two clock-to-output arcs
  with the early and the late arrivals;
* every input is timed at 5 to 480 ps of slew, and its setup and hold become
  tables over ``constrained_pin_transition``.

OpenSTA keeps one arc for a pin pair and ``when`` condition, and ignores an
unconditional arc beside conditional ones, so the two arcs of an output
carry the conditions ``(scan_en) + (!scan_en)`` and ``(!scan_en) +
(scan_en)``. A first trial with two unconditional arcs kept only one.

The top's SDCs now apply 0.997 early and 1.003 late to the view instead of
0.80 early and the global 5%. These cover the linear interpolation between
the loads of the view's tables, which was the only difference left at the
outputs. Timed with 1.0 on the view, the worst case was at 32 fF, between
the table's loads of 23.04 and 46.08 fF::

  FF  FIGURE output_early_view_minus_flat min    -0.5  max     0.6  mean     0.0  (58)
  FF  FIGURE early_ratio_flat_over_view 0.99724
  FF  FIGURE late_ratio_flat_over_view 1.00202
  SS  FIGURE early_ratio_flat_over_view 0.99834
  SS  FIGURE late_ratio_flat_over_view 1.00115

The early derate is the FF need rounded down, and the late one the FF need
rounded up.

Method
------

``scripts/view_accuracy.tcl`` runs twice for each case, once on the flat
partition (``VIEW_SIDE=flat``) and once on the view in a shell with the same
ports (``VIEW_SIDE=view``), with the same clock, loads, input slews and the
derate lines of ``constraints/ppm_sync_func.sdc``. It compares the early and
late arrival at each output edge, and the setup and hold slack behind each
input with the input changing at the clock source, and fails where the view
is optimistic by more than 20 fs. The cases span what the top of S4 shows at
the partition ports: 0.15 to 34 fF of wire on the output nets (median 1.0 fF)
and 9 to 302 ps of input slew at FF (19 to 369 ps at SS). For example, at FF::

  VIEW_SIDE=flat VIEW_CORNER=FF VIEW_LOAD=4 VIEW_CLOCK_SLEW=19 VIEW_DATA_SLEW=87 \
      sta -no_init -no_splash -exit scripts/view_accuracy.tcl
  VIEW_SIDE=view VIEW_CORNER=FF VIEW_LOAD=4 VIEW_CLOCK_SLEW=19 VIEW_DATA_SLEW=87 \
      sta -no_init -no_splash -exit scripts/view_accuracy.tcl

Results
-------

View minus flat in ps, as min / max / mean over the 58 output edges and the
106 inputs. Negative output early and positive output late are on the safe
side, as is a negative slack difference.

.. list-table::
   :header-rows: 1

   * - case
     - view
     - output early
     - output late
     - input setup slack
     - input hold slack
   * - FF, 4 fF, input edge ideal
     - F4, 0.80 early
     - -33.8 / -25.4 / -27.9
     - +0.7 / +2.0 / +1.1
     - +6.1 / +6.9 / +6.4
     - +14.3 / +16.0 / +15.4
   * - FF, 4 fF, input edge ideal
     - new, 0.997 / 1.003
     - -0.8 / -0.6 / -0.6
     - +0.7 / +0.8 / +0.7
     - 0.0 / 0.0 / 0.0
     - 0.0 / 0.0 / 0.0
   * - FF, 4 fF, 87 ps inputs
     - F4, 0.80 early
     - -33.8 / -25.4 / -27.9
     - +0.7 / +2.0 / +1.1
     - +19.3 / +22.8 / +21.2
     - -0.2 / +1.5 / +0.9
   * - FF, 4 fF, 87 ps inputs
     - new, 0.997 / 1.003
     - -0.8 / -0.6 / -0.6
     - +0.7 / +0.8 / +0.7
     - 0.0 / 0.0 / 0.0
     - 0.0 / 0.0 / 0.0
   * - FF, 32 fF, input edge ideal
     - F4, 0.80 early
     - -40.4 / -31.3 / -34.3
     - -1.4 / +0.6 / -0.9
     - +6.1 / +6.9 / +6.4
     - +14.3 / +16.0 / +15.4
   * - FF, 32 fF, input edge ideal
     - new, 0.997 / 1.003
     - -1.3 / -0.1 / -0.7
     - +0.3 / +1.6 / +0.9
     - 0.0 / 0.0 / 0.0
     - 0.0 / 0.0 / 0.0
   * - SS, 4 fF, input edge ideal
     - F4, 0.80 early
     - -59.2 / -41.7 / -48.3
     - +0.2 / +3.6 / +1.5
     - +8.7 / +10.5 / +9.5
     - +27.5 / +29.6 / +29.0
   * - SS, 4 fF, input edge ideal
     - new, 0.997 / 1.003
     - -1.4 / -1.0 / -1.1
     - +1.1 / +1.5 / +1.3
     - 0.0 / 0.0 / 0.0
     - 0.0 / 0.0 / 0.0
   * - SS, 4 fF, 138 ps inputs
     - F4, 0.80 early
     - -59.2 / -41.7 / -48.3
     - +0.2 / +3.6 / +1.5
     - +32.4 / +39.7 / +38.3
     - +2.2 / +7.9 / +5.7
   * - SS, 4 fF, 138 ps inputs
     - new, 0.997 / 1.003
     - -1.4 / -1.0 / -1.1
     - +1.1 / +1.5 / +1.3
     - 0.0 / 0.0 / 0.0
     - 0.0 / 0.0 / 0.0

The new views pass all twelve cases run: FF at 1.44, 4, 16 and 32 fF, and at
4 fF with 20, 87 and 300 ps inputs, and SS at 1.44, 4 and 32 fF, and at 4 fF
with 138 and 369 ps inputs. The largest input check difference was 17 fs on
the optimistic side, below the comparison's 20 fs.

The comparison was seen to fail on a bad input: the F4 view under the new
derates gives ``outputs_early_after_flat 58 FAIL`` (up to 23.9 ps late) and
``inputs_hold_slack_above_flat 106 FAIL`` (up to 16.0 ps) at FF.

Effect on the top
-----------------

The top netlist and SPEF of S4 were timed once with the F4 views and the old
SDCs, and once with the new views and SDCs (OpenSTA, not the sign-off run).
The top's own worst paths did not change (setup +29.2 ps at SS, hold +2.8 ps
at FF in mode ``func``).

=======================================  ======  ======
worst slack (ps)                         F4      new
=======================================  ======  ======
FF hold, from partition outputs, func    +13.0   +38.1
FF hold, into partition inputs, func     +72.7   +61.7
FF hold, from partition outputs, shift   +13.0   +38.1
FF hold, into partition inputs, shift    +74.6   +61.7
SS setup, into partition inputs, func    +138.2  +91.5
SS setup, from partition outputs, func   +382.8  +341.6
=======================================  ======  ======

Not checked
-----------

* TT: its view is written the same way but was not compared.
* Flat timing of both levels with the new views was not run, so the top's
  own side of the port nets is not in this comparison.
* The output slew tables are still the model's, from the driver alone and
  underated. The top reads them for its first gate after each output.
* The clock-tree arcs are still underated (112 and 170 ps at FF, 108 and
  166 ps in the F4 view, which had an ideal clock edge). The top's clock tree
  balances against them.
* The clock slews are those of the top of S4. A new top tree that changes
  them by a few ps moves the view by about 0.2 ps per ps.
* The view's two arcs rely on OpenSTA's handling of ``when``. Another reader
  of these files may keep one arc only.
* Writing the three views now takes about 3.5 minutes a corner at 3 threads,
  where one ``write_timing_model`` took about 20 s.
* ``build/ppm_fold/views`` was not rebuilt here. All figures come from views
  written by hand from the F4 database into a build folder of this run.

V2: input checks safe between their slew points
===============================================

After F6 the view's input checks had points at 5, 10, 20, 40, 60, 80, 120,
160, 240, 320 and 480 ps, and ``make targets-view`` failed at SS. The top
drives ``scan_in[0]`` and ``scan_in[1]`` with 138 ps there, between the
points 120 and 160, and the line between them fell 22 and 30 fs short of the
flat partition's setup margin::

  FIGURE inputs_setup_slack_above_flat 2 FAIL
  FAIL the view is optimistic against the flat partition at SS

Two closer points had already been tried (80 and 160 ps gave 54 fs).
Another pair of points would only move the miss to another slew, so the
writer now times each interval at its middle as well and raises both of its
points by what the line misses there. The tables keep their eleven points.
The raise came to at most 62.9 fs at SS, 71.6 fs at TT and 53.3 fs at FF,
and costs about twice the input timing (about 6 minutes a corner at 4 to 6
threads, with other runs on the machine).

The comparison ran on the F6 database with views written by the new
``flow/common/views.tcl`` at SS and FF, input slews of 19 to 369 ps and 4 fF
of load (``scripts/view_accuracy.tcl``, commit 3b0b74d). Slack on the view
minus slack on the flat partition, in fs, min / max over the 106 inputs
(positive is optimistic):

==================  ==============  ==============  ========
case                setup           hold            result
==================  ==============  ==============  ========
FF, 20 ps inputs    -52.4 / -4.8    -0.0 / +0.0     PASS
FF, 87 ps inputs    -22.8 / -1.9    -1.9 / +0.3     PASS
FF, 300 ps inputs   -2.9 / +0.9     -0.6 / -0.0     PASS
SS, 19 ps inputs    -39.7 / +10.6   -20.2 / -2.0    PASS
SS, 138 ps inputs   -5.3 / +0.0     -25.5 / -1.0    PASS
SS, 369 ps inputs   -13.7 / +0.0    -10.8 / +0.2    PASS
==================  ==============  ==============  ========

At 138 ps, the top's slew at SS, the largest optimism is now 0 fs (30 fs
before). The largest left is 10.6 fs at 19 ps and SS, where the margin bends
within the interval more than its middle shows, and is inside the
comparison's 20 fs. The output arcs did not change. The new views change
the top's inputs, so the top was built again on them (run S6,
``s6_sync_leaf_scan.rst``).
