S1: first placement of ppm_sync
===============================

The top was synthesized with the four partitions and the fold SRAM as macros
(partition views written from the placed partition, one corner a session) and
placed on the planned 2 x 2 floorplan: die 326.43 x 217.62 um (1.500), channels
of 11.96 and 11.88 um, a 2.05 um margin.

Worst setup slack after placement was -266.1 ps (TNS -57.2 ns)::

  Startpoint: rst_n (input port clocked by clk)
  Endpoint: u_input.u_alignment.pending_relative[...]
  -266.1   slack (VIOLATED)

======================  ===================
group                   worst slack (ps)
======================  ===================
rst_n port              -266.1
in_valid, in_ctrl       -264.7
register to register    -103.1
into partitions         +159
fold SRAM               +610
out_ ports              +266
======================  ===================

Cause. The beat acceptance was formed from ``in_valid``, ``in_ctrl`` and the raw
``rst_n`` port, 365 ps into the cycle, and then steered the trackers, the
alignment state and the picker in the same cycle. The placer put the trackers
about 300 um east of the west pins, next to the logic they feed. The worst
register path ran from the control beat in stage I through the write decode
and restart into the alignment registers.

Fix. A plain port-register stage P now sits ahead of stage I, with a shallow
pre-decode of the control beat from the ports. It takes one of the two spare
cycles of the 7-cycle latency budget, so the latency is 6 cycles.
