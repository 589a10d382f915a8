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

The routed top (run S5, M3 to M7 shown): the four partitions in a 2 x 2 array
with 12 um channels, the clock trunk and the slot bus along the horizontal
channel, the fold SRAM in the north-east corner and the top's own logic in the
east strip.

## Targets and results

RTL freeze is declared: the RTL is frozen from commit e6e94d9, and every later
RTL change must name its reason in its commit. The late change (the guard
window skips its first guard slot) is a patch in `eco/`, applied by make to a
copy, and an ECO on the closed partition.

Release 1.0 is declared at commit 8ed2cf2 (branch `release-1.0`). It is
commit 86a594a (partition F6, top S5 and the late change E3, with the
figures of the table below; F6 built at 11bf999, E3 at ef98bd5, S5 at
9599826) with two fixes of `mk/signoff.mk`. It was run from one clean
checkout with an empty HOME, in two steps (excerpts in `runs/excerpts/`):

- `make -k -j2 signoff` at 86a594a (15:58 to 19:56 UTC on 2026-12-26)
  rebuilt both closed levels with the same figures as F6 and S5 and gave
  SIGNOFF PASS for `ppm_fold` (28 checks) and `ppm_sync` (29 checks). Its
  late-change part failed on two faults of the make files: under `-j2` the
  ECO stages started before the closed partition existed, and the changed
  design's bench cases were never built (`clean_86a594a.txt`). A first
  continuation at b65bf9e, with the first fix only, signed off both closed
  levels again and failed the changed partition's bench on the second.
- With both fixed, the same checkout at 8ed2cf2 ran `make -k -j2 -o
  signoff-fold -o signoff-sync signoff-eco` (21:23 to 22:43 UTC), which
  keeps the closed levels as built and signed off: SIGNOFF PASS for
  `ppm_fold_eco` and `ppm_sync_eco` (29 checks each), then the own checks of
  the changed design (`clean_release_1.0.txt`).

Every own check passes at both steps except two, listed under Open: the
partition's routed utilization (48.38%, changed 48.25%) after three
attempts, and the partition view at SS (30 fs), which the view of V2 fixes
on main after the release. The release goes on with both, as the best
routed databases.

On main, the top was built again (run S6, see below) with its scan chains
stitched by clock leaf, the hold margin back at 10 ps and the view of V2. It
is not part of release 1.0.

| target | specification | closed design | changed design | run |
|---|---|---|---|---|
| throughput | 16 slots per cycle | 16.0 | 16.0 | bench `case=workload`, F6, E3 |
| latency, last slot in to beat out | constant, at most 7 cycles | 6, equal for every beat | 6 | F6, E3 |
| setup at SS 0.63 V 100 C, 5% OCV, 27 ps | no negative slack at 909 ps | partition +28.5 ps; top +31.8 ps; flat +30.6 ps | partition +27.6 ps; top +31.8 ps; flat +29.7 ps | F6, S5, E3, `make targets` |
| hold at FF, 8 ps | no negative slack | partition +10.3 ps; top +7.7 ps; flat +7.7 ps | partition +11.0 ps; top +7.7 ps; flat +7.7 ps | F6, S5, E3 |
| flat timing, both modes, SS and FF | closes across both levels | pass; every loaded driver annotated | pass | `scripts/flat_timing.tcl` on one joined SPEF |
| clock, partitions against top | balanced | mean offset +1.5 ps at FF, +7.2 ps at SS (S4: -14.8 and -16.9) | +1.8 and +7.7 ps | flat timing |
| partition utilization at RTL freeze | 46% | 45.99% of the frozen netlist at floorplan; 48.38% routed (own band 44 to 48%, missed) | 48.25% routed (missed) | F6, E3, `scripts/target_utilization.py` |
| hold buffers | | partition 704 (F4: 2,414); top 3,676 (S4: 1,304) | | `scripts/hold_buffer_classes.py` |
| die outline, goal | about 1.5:1, at most 71,038 um2 | 326.430 x 217.620 um (1.500) | the same database | S5, `scripts/target_outline.py` |
| channels between partitions | at most 12 um | 11.88 and 11.97 um | the same | S5 |
| SLVT share | at most 32% of cells | partition 0%, top 1.27% (366 of 28,868) | partition 0% | `scripts/target_vt.py` |
| static IR drop | 3% per rail | partition 0.385% VDD, 0.360% VSS; top 1.297%, 1.261%; sum 1.683% VDD, 1.621% VSS | sum 1.683%, 1.621% | `scripts/target_ir.py` |
| power on the workload | | top with partitions 86.5 mW | 86.6 mW | S5 sign-off |
| function checks | bench, coverage, mutants, gate simulation | partition 100% lines and branches, mutants 29/30 and 19/20 (survivors proved equivalent, `make formal`); top 99.82% and 99.52%, 30/30 and 19/20; gate simulation 24/24 | the same, with the afterpulse case | F6, S5, E3 |
| scan shift simulation | every chain shifts | partition 12 chains of 377 and 378 flops; top 12 chains of 1,857 to 1,863 flops | partition 4,512 flops in 12 chains | `scripts/scan_shift_sim.py` |
| four-state run | no unknown control output after reset | pass on the RTL and both final netlists | pass on both final netlists | `scripts/xprop_sim.sh` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks (frozen included) | F6, E3 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | S5 |

## After release 1.0: run S6

The top was built again on main after release 1.0 (record
`runs/s6_sync_leaf_scan.rst`, final database from commit 98d59a0, partition
F6 unchanged). Its chains are stitched again by clock leaf after the tree,
the hold margin before routing is back at 10 ps, its hold ECO repairs both
modes and first repairs slew on the extracted wires, and it reads the
partition view of V2, whose input checks are safe between their slew points.

| figure | S5 (release 1.0) | S6 |
|---|---|---|
| hold buffers at the top | 3,676 | 861 |
| setup at SS, func | +31.8 ps | +14.5 ps (flow report) |
| hold at FF, func and shift | +7.7 ps | +2.4 and +8.6 ps (flow report) |
| `make targets-view` | fails at SS (30 fs) | passes (largest optimism 10.6 fs) |
| flat timing, SS and FF, both modes | pass, setup +30.6 ps, hold +7.7 ps | pass, setup +14.5 ps, hold +2.4 ps |
| placed cells at the top | 28,868 | 26,204 |
| power on the workload | 86.5 mW | 86.5 mW |
| scan shift simulation | 12 chains of 1,857 to 1,863 flops | 12 chains, 2,118 shift cycles, pass |
| top sign-off | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |

The first sign-off of S6 failed only its `record` check, which compared the
run with S5's figures (cell area 3,899.3 against 4,091.8 um2, wire 218,676
against 210,352 um). Run again with `--record`, which renews
`runs/signoff.csv` on main with S6's figures, it gave SIGNOFF PASS. The
changed top on S6 (`signoff/ppm_sync_eco.toml`) was not run to the end, so
main's record still holds S5's figures for it.

## What is closed and what is open

Closed:
- Specification, interface note, design review table (DR1 to DR17, each with
  the case or run that covers it), bit-exact model with both guard windows,
  thirteen bench cases and a partition bench; RTL freeze.
- Hold buffers by class: the partition's chains are stitched again by clock
  leaf after the tree and its SRAMs are clocked 100 ps ahead, which took its
  hold buffers from 2,414 (F4) to 704 (F6): scan hops 1,572 to 80, SRAM inputs
  80 to 0 (record `runs/f5_fold_scan_order.rst`).
- The partition's timing view carries early and late arcs and input checks
  over slew (run V1), and the top balances its clock on the partition's mean
  register arrival (record `runs/s5_sync_rebuild.rst`).
- Flat timing reads one SPEF joined at the partition ports, fails on any
  loaded driver without parasitics, and is seen to fail on a SPEF with one
  port net left out (`make targets-flat-corrupt`, record
  `runs/flat_joined.rst`).
- The late change: patch, afterpulse case (the frozen RTL fails it, as
  intended), layout ECO on F6 with 53 of 123 gates on spares, sign-off of both
  levels, and the changed instances (115 added, 221 removed, 11 resized, 1
  moved, 80 rewired; `runs/excerpts/e3_changed_instances.txt`).
- CI (`.ci/run`, which calls `make ci`) passed with an empty HOME in 918 s at
  8 threads on f4588dd; later commits change the ECO stage and make files of
  the layout flow, which CI does not run, and documents.
- `make views` builds the four hand-off sets, with SDCs whose port budgets are
  written as numbers for each corner and which read in `sta` without the
  sign-off installation (`make views-bad` shows the check failing).

Open:
- The routed partition reads 48.38% (changed 48.25%) against the own band of
  44 to 48%. Three attempts were made (hold buffers by class, a wider spread,
  smaller clock buffers). The clock tree takes 1.5 points: each of the 22
  clock gates gets a tree of its own. Release 1.0 keeps this miss.
- In release 1.0 `make targets-view` fails at SS: the view's setup
  slack at `scan_in[0]` and `scan_in[1]` reads 22 and 30 fs above the flat
  partition's (limit 20 fs), on paths with 970 ps of slack. The view of V2
  on main fixes it (largest optimism 10.6 fs, record
  `runs/view_accuracy.rst`).
- The hold ECO routes the whole level again when it adds a cell. Kept wires
  were refused from the routed database in three forms, while the late
  change's ECO on the finished database keeps them; the cause is not found.
- Mutant 95 at the top (`write_pending` in `sync_marker_fold.sv`) survives
  the top's bench. `make formal` now proves it equivalent at the ports of
  `sync_marker_fold` under the fold feed's rules (symbols in order, words
  closed at lane 15 or the frame end, FRAME_LEN at least 1,023), which
  the specification states; no proof shows that the top's control keeps them,
  so at the top it stays open (record `runs/mutant_survivors.rst`).
- The late window ties a phase with the one before it when the first guard
  slot carries no afterpulse counts (DR17). That is the change as specified.
- S6 is not in release 1.0 and has not run from a clean checkout. Its setup at SS is +14.5 ps
  against S5's +31.8 ps, and hold lost 12.5 ps from global route to
  extraction, which the ECO covers without a known cause.
- `make signoff` rebuilt the hold ECO stage of the top on every run when
  the stage added nothing, because the copied database kept its old date
  (fixed on main in fc9defc, not on the release branch; the stage then adds
  nothing again and costs about 5 minutes).

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
with OpenSTA, Yosys with read_slang, SymbiYosys with z3 (`make formal`),
Verilator, Icarus Verilog, KLayout and Python 3 with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.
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
| `make targets` | own checks on the final levels: utilization, threshold flavours, outline, IR sum, partition view, flat timing |
| `make formal` | proofs that the surviving mutants change no output: the partition's two, and mutant 95 at the ports of `sync_marker_fold` |
| `make eco-rtl`, `make eco-sim` | the late change's patched RTL and its bench runs |
| `make fold-eco-late fold-eco-late-views` | the late change as an ECO on the closed partition |
| `make sync-eco-late` | the top's GDS with the changed partition |
| `make -k signoff` | every level from a clean checkout to GDS, the late change, sign-off and the own checks |
| `make views` | hand-off views of both levels, closed and changed, under `build/views/` |

The test command is `make ci`.
