F1: first placement of ppm_fold
===============================

The full partition (160 bins, two 256x64 ring SRAMs) was synthesized at SS with
LVT cells, scan flops swapped in by odb, and placed on the planned floorplan:
SRAM column at the west edge in MY, pins on the north edge on M5, 46% target
utilization.

* First synthesis: 24,693 cells with the two SRAMs, 1,609 of them buffers.
  After the RTL timing fixes (symbol sizes by table, split energy adder):
  27,682 cells, 25,723 without buffers, 4,533 flops, 21 clock gates.
* Core 118.26 x 98.55 um, die 120.42 x 100.71 um, 46.0% at floorplan and 46.7%
  placed with 2,190 taps, 264 spares and 1,075 repair buffers.
* 12 chains of 377 to 378 flops, stitched by location after global placement.

The worst paths are the accumulators' dump-and-saturate paths (190 of the 200
worst endpoints end on ``bin_values``)::

  g_group[13].u_group.dump_reg -> bin_values[...]_reg/D     slack +37.7 ps
  dump fanout through an inverter and BUFx5 to 40 loads      about 120 ps
  saturating carry chain, 9 levels                           about 450 ps

=================  ========
figure             placed
=================  ========
WNS (ps)           +37.7
TNS (ps)           0
hold (ps, ideal)   +10.9
=================  ========

Not run at this stage: clock tree, routing, the fast corner, IR drop.
