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
| clock at SS 0.63 V 100 C, 5% OCV, 27 ps | 909 ps | partition routed, sign-off: setup +24.8 ps; top placed: WNS -16.9 ps | F3 44f8fee; S2 07d70b9 |
| hold at FF, 8 ps | no negative slack | partition sign-off +4.8 ps; top not yet routed | F3 44f8fee |
| partition utilization at RTL freeze | 46% | 46.18% placed (cells and SRAMs over core); 49.2% routed with taps (sign-off) | F1, F2 |
| die outline | about 1.5:1 | 326.43 x 217.62 um, 1.500 | S2, `scripts/target_outline.py` |
| channels between partitions | at most 12 um | 11.88 and 11.96 um | S2 |
| SLVT share | at most 32% of cells | 0% placed at both levels | F1, S2, `scripts/target_vt.py` |
| static IR drop | 3% per rail, 0.6% partition, 2.4% top | partition 0.381% VDD, 0.356% VSS; top not run | F2 |
| partition layers | M1-M6 | nothing above M6 (sign-off routing) | F2 |
| function checks | bench, coverage, mutants, gate simulation | pass; mutants 29/30 and 18/20 at the top; gate simulation 24/24 on the partition's netlists | 95406ea, F2 |
| partition sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, `rtl` listed in `signoff/pending` | F3 44f8fee |
| top sign-off | SIGNOFF PASS | not run | |

## What is closed and what is open

Closed:
- Specification, interface note, design review table, bit-exact model and
  twelve bench cases; the RTL of both levels passes all twelve runs.
- Both levels placed on the planned floorplan at 909 ps within 5% of the period.
- The partition routed to GDS with views, through a full sign-off run in both
  modes: every check passes but `rtl` (a register-naming fault, listed in
  `signoff/pending`).
- CI: function checks, the partition through global placement, early sign-off
  of both levels, and the floorplan checks, in 12.5 minutes at 4 threads.

Open:
- The top's timing after routing, GDS and full sign-off (its own clock trunk
  and balance against the partitions are built, global routing has no
  overflow, and detailed routing ended with 0 markers in run S3).
- Flat timing with extracted parasitics, the IR drop of the two levels added,
  the scan shift simulation of the top and the four-state run on the final
  netlists (the four-state run passes on RTL).
- The partition's `rtl` check: pack the window-sum arrays so that register
  names agree, and rebuild the partition.
- Partition FF hold is 4.8 ps, just under the 5 ps kept for flat timing; the
  worst paths are scan hops between clock branches.
- Mutant survivors that need better tests: the picker's choice of the
  secondary candidate when the high entry beats a second one
  (`sync_picker.sv`, `merge_high_over_second`), an extra fold SRAM write after
  a read (`sync_marker_fold.sv`, `write_pending`), and the second-energy update
  of the search (`fold_guard_search.sv`, `energy_valid`).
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
| `make fold-final fold-views` | the partition routed, its GDS and views |
| `make signoff` | every level from a clean checkout to GDS, sign-off and the own checks |
| `make views` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) under `build/views/` |

The test command is `make ci`.
