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

Final top, run S4
-----------------

The top was built again from its floorplan on the partition of run F4, with
the derated view in both SDCs, the 20% slew margin and a hold margin of 10 ps
at global route (``make sync-final`` at 6 threads). The views it was built on
are those of F4 before the partition's hold ECO, which differ from the
signed-off ones by under 0.4 ps.

===============  =========  =====  =========  ========  =====  ==========================
stage            WNS (ps)   TNS    hold (ps)  overflow  DRC    area
===============  =========  =====  =========  ========  =====  ==========================
placement        +13.2      0      +12.9      ``-``     ``-``  die 326.430 x 217.620 um
clock tree       +3.4       0      +4.1       ``-``     ``-``
global route     +23.9      0      +10.0      0         ``-``
routed, RCX      +27.0      0      -0.4 (FF)  0         0
hold ECO, RCX    +29.2      0      +2.8 (FF)  0         0      1,304 hold buffers, 1.5% SLVT
===============  =========  =====  =========  ========  =====  ==========================

Detailed routing converged in 41 minutes (8,428, 1,197, 895, 18 and 0
markers). Extraction left three endpoints at -0.4 ps of hold, so the hold ECO
added three buffers and routed the top again in full (8,389, 1,196, 767, 27,
1, 1 and 0 markers in 50 minutes, the machine being shared). A first run of
the GDS stage under make failed, since it streamed its input hash instead of
``final.def``; the stage was fixed and run alone, because the partition's
views had changed since the floorplan and make would have rebuilt the top.

Flat timing on the signed-off outputs of both levels (SPEF with ``-path``):

======  =====  ===============  ===============  =================================
corner  mode   setup WNS (ps)   hold WNS (ps)    misses
======  =====  ===============  ===============  =================================
SS      func   +24.6            +9.8             none
FF      func   +228.5           -0.4             1: partition to top
FF      shift  +9,319.5         -0.4             1: partition to top
======  =====  ===============  ===============  =================================

The one miss is a scan hop at the chain's entry into the top, from the last
flop of chain 4 in ``u_fold3`` to ``input_data[4]_reg/SI``. With the SPEF
read with ``-path``, the top's side of a net through a partition port carries
no wire (839 such pins), and flat timing puts ``input_data[4]_reg/SI`` right
at the partition's output buffer. The top alone times 36.1 ps from
``u_fold3/scan_out[6]`` to that pin, and +29.0 ps of slack with the view's
early delays at 75%::

    u_fold3/scan_out[6] (ppm_fold)        177.8  331.3 v
    input_data[4]_reg/SI                   36.1  367.3 v
    slack (MET)                                   29.0

The miss is listed as open until flat timing annotates those wires. The
joined form, with one SPEF joined at the partition ports, gave no answer
either: at FF in mode ``func`` it moved the top's mean clock arrival from
329.5 to 294.0 ps and reported 15 input-port hold misses of up to 24.5 ps,
which neither the top's sign-off nor the ``-path`` form shows.

Sign-off of the final top (``signoff run signoff/ppm_sync.toml --record``)
gave SIGNOFF PASS with 29 checks: setup +29.2 ps at SS, hold +2.8 ps at FF
(``u_fold_sram.u_peak_a.word_best[5]_reg`` to ``buffer_word[327]_reg/SI``),
clock-pin slew 38.8 ps at TT, port skew 14.6 ps at FF, DRC and LVS clean,
IR drop 1.297% on VDD and 1.261% on VSS against 2.4%, 86.2 mW on the workload
at TT, and the partition's own run found on this GDS (``levels``). The
excerpt is in ``excerpts/s4_ppm_sync_signoff.txt``. The top's scan chains
shifted 12 chains of 1,857 to 1,862 flops through all four partitions, and the
four-state run passed on both levels' final netlists.

.. image:: ../doc/images/ppm_sync_routed.png
