# ppm_sync

`ppm_sync` is the guard-slot PPM symbol and frame synchronizer of the deep-space
optical ground receiver. It takes the detector front-end's stream of 16 photon
counts per cycle, finds the symbol phase and the codeword frame, drops the guard
slots and sends aligned 16-slot data beats with symbol and codeword-start flags
to the SCPPM decoder. It is built in ASAP7 at 1.1 GHz as two levels: four
hardened `ppm_fold` partitions, each folding the stream under one slot-rate
hypothesis into 160 phase bins with two 256x64 ring SRAMs, and the top
`ppm_sync`, which holds the trackers, the aligners, the marker correlators and
the 256x256 marker fold SRAM.

![placed top level](doc/images/ppm_sync_placed.png)

The top after placement (run S2): the four partitions in a 2 x 2 array with
12 um channels, the fold SRAM in the north-east corner and the top's own logic
in the east strip.

## Targets and results

The design is **not signed off**. Figures come from the runs named in the table
(records in `runs/`), on the commit given.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 16 slots per cycle | 16.0 | bench `case=workload`, 07d70b9 |
| latency, last slot in to beat out | constant, at most 7 cycles | 6, equal for every beat | bench, 07d70b9 |
| clock, SS 0.63 V 100 C, 5% OCV, 27 ps | 909 ps | partition placed WNS +37.7 ps; top placed WNS -16.9 ps | F1 cc9f2ec; S2 07d70b9 |
| hold at FF, 8 ps | no negative slack | not yet measured after a clock tree | |
| partition utilization at RTL freeze | 46% | 46.18% placed (cells and SRAMs over core) | F1, `scripts/target_utilization.py` |
| die outline | about 1.5:1 | 326.43 x 217.62 um, 1.500 | S2, `scripts/target_outline.py` |
| channels between partitions | at most 12 um | 11.88 and 11.96 um | S2 |
| SLVT share | at most 32% of cells | 0% at both levels | F1, S2, `scripts/target_vt.py` |
| static IR drop | 3% per rail (0.6% partition, 2.4% top) | not run | |
| routing layers | partition M1-M6, top M1-M7, M8-M9 power | set in the flow; not yet routed | |
| function sign-off checks | bench, coverage, mutants | pass at both levels | 3836389 (mutants), 07d70b9 (bench) |

## What is closed and what is open

Closed:
- Specification, interface note, design review table, bit-exact model and
  twelve bench cases; the RTL of both levels passes all twelve runs.
- Both levels placed on the planned floorplan at 909 ps within 5% of the period.
- CI: function checks, the partition through global placement, early sign-off
  of both levels, and the floorplan checks.

Open:
- Clock trees, routing, GDS and the full sign-off of both levels.
- Flat timing with extracted parasitics, IR drop of the two levels added, the
  scan shift simulation of the top and the four-state run on RTL (Icarus does
  not yet read some struct-array forms of three top files).
- RTL freeze, and the late change (ECO) of the guard window.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
with OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and
Python 3 with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
Nothing else is installed.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs |
| `make cases` | regenerate the bench cases from the model |
| `make sim` | the bench on the RTL with Verilator, every case |
| `make fold-place`, `make sync-place` | the flow of each level through placement |
| `make xprop`, `make scan-sim` | four-state run and scan shift simulation |
| `make targets-placed` | own checks of utilization, threshold flavours and outline |

The test command is `make ci`.
