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

![routed top level](doc/images/ppm_sync_routed.png)

The routed top (run S4, M3 to M7 shown): the four partitions in a 2 x 2 array
with 12 um channels, the clock trunk and the slot bus along the horizontal
channel, the fold SRAM in the north-east corner and the top's own logic in the
east strip.

## Targets and results

RTL freeze is declared: the RTL is frozen from commit e6e94d9, and every later
RTL change must name its reason (a report, a review or a failing test) in its
commit. The partition (run F4) is signed off. The top (run S4) is signed off too.
Figures come from the runs named in the table (records in `runs/`), on the
commit given.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 16 slots per cycle | 16.0 | bench `case=workload`, sign-off of S4 |
| latency, last slot in to beat out | constant, at most 7 cycles | 6, equal for every beat | bench, sign-off of S4 |
| clock at SS 0.63 V 100 C, 5% OCV, 27 ps | 909 ps | partition setup +27.1 ps; top setup +29.2 ps; flat timing +24.6 ps | F4 4597894; S4 0061722 |
| hold at FF, 8 ps | no negative slack | partition +7.4 ps; top +2.8 ps; flat timing -0.4 ps at one net through a partition port (open) | F4; S4 |
| partition utilization at RTL freeze | 46% | 46.0% of the frozen netlist at floorplan; 46.7% placed; 49.4% routed with the tree and 2,414 hold buffers (own band 44 to 48%, missed) | F4, `scripts/target_utilization.py` |
| partition core and die | | core 118.206 x 98.550 um, die 120.366 x 100.710 um | F4 |
| die outline | about 1.5:1 | 326.430 x 217.620 um (1.500), core 322.326 x 213.300 um | S4, `scripts/target_outline.py` |
| channels between partitions | at most 12 um | 11.88 and 11.97 um | S4 |
| SLVT share | at most 32% of cells | partition 0%, top 1.50% (398 of 26,494) | F4, S4, `scripts/target_vt.py` |
| static IR drop | 3% per rail, 0.6% partition, 2.4% top | partition 0.381% VDD, 0.356% VSS; top 1.297% VDD, 1.261% VSS (at most 2.4%); both levels added 1.678% VDD, 1.617% VSS | F4, S4, `scripts/target_ir.py` |
| partition layers | M1-M6 | nothing above M6 (sign-off routing) | F4 |
| function checks | bench, coverage, mutants, gate simulation | partition: coverage 100% of lines and branches, mutants 29/30 and 19/20, gate simulation 24/24; top: coverage 99.65% of lines and 99.28% of branches, mutants 30/30 and 19/20, gate simulation 24/24 | F4, S4 |
| clock arrival, top against partitions | balanced | at FF the top's registers average 350.6 ps and the partitions' 322.1 ps (offset -28.4 ps, widest pair 121.1 ps apart) | S4, flat timing |
| scan shift simulation | every chain shifts | partition 12 chains of 377 and 378 flops; top 12 chains of 1,857 to 1,862 flops, through all four partitions | F4, S4, `scripts/scan_shift_sim.py` |
| four-state run | no unknown control output after reset | pass on the RTL and on both levels' final netlists | S4, `scripts/xprop_sim.sh` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | F4 4597894 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | S4 0061722 |

## What is closed and what is open

Closed:
- Specification, interface note, design review table, bit-exact model, twelve
  bench cases and a partition bench; RTL freeze.
- Both levels routed to GDS through the hold ECO stage, with views, and a full
  sign-off run of each in both modes (results above).
- Flat timing of both levels with each partition's SPEF read with `-path`, in
  modes `func` and `shift` at SS and FF; the top's scan chains shift through
  all four partitions; the four-state run passes on the final netlists.
- `make signoff` from a clean checkout, in a clone at 53f6430 (the partition
  built by a first run at 8417267, which stopped at the pending row that
  later commits removed; the rest in 7,198 s): both levels gave SIGNOFF PASS
  (27 and 29 checks, the lock check having nothing to compare outside the
  project's home), scan shift and the four-state runs passed, and the own
  checks failed on the two misses listed below. The clone's top came out at
  setup +28.2 ps and hold +3.0 ps, and its flat timing at FF missed hold by
  7.2 ps on the same kind of net as in S4. The partition rebuilt with the
  same figures as F4.
- CI: function checks with coverage and mutants at both levels, the partition
  through global placement, early sign-off of both levels and the floorplan
  checks; `.ci/run` green in 858 s at 8 threads on 53f6430.

Open:
- Flat timing misses hold by 0.4 ps at FF on one path, from the last flop of
  chain 4 in `u_fold3` to the top's `input_data[4]_reg/SI`. With each
  partition's SPEF read with `-path`, the top's side of a net through a
  partition port carries no wire (839 such pins), and on this net the top
  alone times 36 ps from the port to the pin and a slack of +29 ps with the
  view's early delays at 75%. The miss stands until flat timing annotates
  those wires (the clean-checkout top misses by 7.2 ps on the same kind of
  net). The joined form (`make targets-joined-FF-func`, one SPEF joined
  at the ports) is no substitute yet: it moved the top's mean clock arrival
  from 329.5 to 294.0 ps and reports 15 input-port hold misses of up to
  24.5 ps that neither the top's sign-off nor the `-path` form shows.
- The routed partition reads 49.4% against the own band of 44 to 48%: its
  2,414 hold buffers are mostly scan hops between clock branches, which a
  stitch order by clock leaf would shorten.
- The top was built on the partition's views from before its hold ECO (under
  0.4 ps apart), so `make` in this workspace would rebuild the top from its
  floorplan.
- Mutant survivors judged equivalent without a proof: the extra fold SRAM
  write after a read (`sync_marker_fold.sv`, `write_pending`, writes a word
  that is written again before it is read), and two in
  `fold_window_sequencer.sv` (`step` counting while no pass runs, and the
  drain's reset value), which move sequencer state that every pass reloads.
- The late change (ECO) of the guard window.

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
| `make fold-final fold-views` | the partition routed, through its hold ECO, its GDS and views |
| `make sync-final` | the top from synthesis to GDS, reports and bump sources, on the routed partition |
| `make targets` | own checks on the final levels: utilization, threshold flavours, outline, IR sum, flat timing |
| `make signoff` | every level from a clean checkout to GDS, sign-off and the own checks |
| `make views` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) under `build/views/` |

The test command is `make ci`.
