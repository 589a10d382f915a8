S4: top routed, through sign-off and flat timing
================================================

First sign-off of the routed top
--------------------------------

The routed top of run S3 went through fill, extraction and its GDS, and then
through a full sign-off run (``signoff run``, a configuration of its own fed
at the bump pads). It gave SIGNOFF FAIL with 24 checks passing and six
failing:

* ``lvs`` and ``drc``: the GDS held ``u_fold1`` and ``u_fold3`` one outline
  too low::

    fail gds/cells: 4 cells differ between the GDS and the database: u_fold1 (ppm_fold)
    is not at its place in the GDS, ... only the GDS has a ppm_fold at 2.064 114.750 um

  The DEF reader flips a cell that is still empty about its origin, so each MX
  partition landed on top of the one below it, and the overlap gave the front-
  end rule misses (51,968 of ``GATE.S.3`` and ten more rules). The GDS merge now
  moves each flipped copy back onto its DEF place. With that, ``lvs`` passed 7
  of 7 items and ``drc`` 3 of 3 on the same database.
* ``electrical``: 50 pins over the 320 ps slew limit at SS, all loads of one
  93-load net (``net3231``, a BUFx10) that the global-route estimate had within
  the limit. Electrical repair at global route now keeps 20% of slew and load
  in hand.
* ``slack``: hold -0.8 ps at FF (``check_value[5]_reg`` to
  ``u_output.status_data[5]_reg``). The top now repairs hold to 10 ps at global
  route (5 ps before) and once more after routing.
* ``levels`` and ``record``: the partition had been rebuilt on the frozen RTL
  since, and the configuration had no recorded row yet.

IR drop on the bump pads read 0.94% on VDD and 0.63% on VSS, and the partition
0.38% and 0.36%, so 1.32% and 0.98% for the two levels added, against 3%.

Flat timing
-----------

Flat timing of the same top with the partitions' netlists linked and their
SPEF read with ``-path`` (``scripts/flat_timing.tcl``, FF, mode ``func``)
found two things the top alone could not show:

* The SDC's port budgets count from the register nearest the mean clock
  arrival. Flat, that mean takes in every partition register and moved 60 ps
  early, which put 64 input ports 15 ps under hold. The flat script now sets
  the port lines again from the top's own mean, as the top's sign-off sees it.
* 43 paths from partition outputs to top registers missed hold by up to
  10.8 ps, where the top alone gave +19.9 ps::

    u_fold3/rep_valid_reg -> g_report[3].u_report.u_words_gate.enable_reg   -10.8 ps (VIOLATED)

  The partition's view has one clock-to-output arc, built on its late clock
  insertion (165 ps at FF, against 108 ps early), and ``rep_valid`` left the
  partition 22 ps earlier than the view says. Both top SDCs now derate the
  view's early delays to 80%, so that the top repairs and signs off these
  paths on the safe side.
