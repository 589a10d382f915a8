F2: ppm_fold routed and through sign-off
========================================

The partition went from placement through the clock tree, global and detailed
routing, fill and GDS (``make fold-final fold-views``), then through a full
sign-off run. Three decisions came out of it.

* The ring SRAMs' clock pins were first hung on the nearest register leaf, 37.7
  um away, and arrived 80 to 120 ps after the registers. Hold repair at the SRAM
  inputs then stalled at -59 ps after 900 buffers. Each SRAM now has its own
  BUFx12 beside its clock pin, tapped by arrival about 40 ps ahead of the
  registers, and the SRAM data inputs took 53 hold buffers instead of hundreds.
* Detailed routing with the SRAMs in MY stalled at 26 markers for eight
  iterations, every one at an SRAM pin::

    violation type: Short  srcs: inst:u_ring.u_ram0.u_macro net:u_ring.low_read\[3\]  on Layer M4

  In MY at the partition's row heights each pin centre sat half an M4 pitch
  (24 nm) off the track grid. In R180 the pins face east as before and sit on
  tracks. Routing then converged: 7,814, 591, 12 and 0 markers in 31 minutes.
* The layer adjustments follow the measured demand (M2 0.5, M3 0.35, M4 0.2, M5
  and M6 0.15), since M2 took 36% of the demand and M5 and M6 under 6%.

===============  =========  =====  =========  ========  =====  ==========================
stage            WNS (ps)   TNS    hold (ps)  overflow  DRC    cell area
===============  =========  =====  =========  ========  =====  ==========================
placement        +37.5      0      +10.9      ``-``     ``-``  4,040 um2 + 1,404 SRAM
clock tree       +5.0       0      +7.5       ``-``     ``-``
global route     +2.9       0      +8.0       0         ``-``
routed, RCX      +27.8      0      +4.2 (FF)  0         0      4,334 um2 + 1,404 SRAM
===============  =========  =====  =========  ========  =====  ==========================

Sign-off (``signoff run signoff/ppm_fold.toml``) passed 25 checks: setup +27.8
ps at SS, hold +4.2 ps at FF, clock-pin slew 20.2 ps at TT, skew 35.1 ps, no
router marker, open or short, DRC and LVS clean, IR drop 0.381% on VDD and
0.356% on VSS against 0.6%, 16.14 mW on the workload, utilization 49.2% with
taps. It failed three:

* ``gatesim``: every run stopped at cycle 2, where the cases compared an
  output that the reset clears only at the end of that cycle. The cases were
  corrected and gate simulation then passed 24 of 24.
* ``rtl``: 40 registers of ``u_window_sum`` are matched by name to different
  bits, because synthesis names the flops of its unpacked arrays after a
  flattened index or an alias wire. ``equiv`` and gate simulation pass. It is
  listed in ``signoff/pending`` until the arrays are packed.
* ``record``: no row yet in ``runs/signoff.csv``, written by the next run.

FF hold is 4.2 ps, under the aim of about 5 ps for flat timing inside the top.

.. image:: images/f2_fold_routed.png
