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

The table gives release 1.0's figures. What main has changed since (runs S6
and F8) is in the next section.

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

## On main after release 1.0

Main has moved on from release 1.0 in four runs, none of them yet run from a
clean checkout:

- S6 (record `runs/s6_sync_leaf_scan.rst`, final database from commit
  98d59a0, on F6): the top with its chains stitched by clock leaf after the
  tree, the hold margin back at 10 ps, a hold ECO that repairs both modes and
  slew on the extracted wires, and the partition view of V2. SIGNOFF PASS
  with 29 checks after `--record`.
- F8 (record `runs/f7_fold_clock_leaves.rst`, built at 09e2865, signed off
  at c5d50e4): the partition with clock leaves of 16 registers, any leaf of
  more than 21 split in two, and no dummy loads, which brings its routed
  utilization into the own band. Its hold ECO now routes only the nets that
  it changes. SIGNOFF PASS with 28 checks after `--record`.
- E4 (built at eeeffd7, on F8): the late change as an ECO on F8, with 114
  cells added, 225 removed, 11 resized, 1 moved and 78 rewired. Routed
  utilization 47.50%, setup +20.4 ps at SS, hold +9.8 ps at FF. SIGNOFF
  PASS with 29 checks after `--record`.
- S7, the top on F8 (record `runs/s7_sync_on_f8.rst`, flow of commit
  abff652): routed clean with setup +31.9 ps at SS and hold -1.4 ps at FF,
  then a hold ECO of 19 cells. Routing only the changed nets left 28 markers
  on them at the top, also after every net was routed again in the same
  session; the same database routed clean in a session of its own. The
  top's ECO now routes every signal net again in a session of its own.
  Final: setup +34.1 ps at SS, hold +3.7 ps at FF and +1.3 ps at SS.
  SIGNOFF PASS with 29 checks after `--record`, and the same for the top
  with the changed partition E4 (`make sync-eco-late`). `make -k targets`
  passes every check; scan shift simulation and the four-state run pass.

![routed top level, S7](runs/images/s7_sync_routed.png)

S7 on F8, M3 to M7 shown.

| figure | release 1.0 (F6, S5) | main |
|---|---|---|
| partition utilization, routed | 48.38% (missed) | 47.63% (F8, pass) |
| partition setup at SS, hold at FF | +28.5 ps, +10.3 ps | +20.8 ps, +12.1 ps (F8) |
| partition clock tree (tree buffers, dummy loads) | 730 BUFx12, 301 inverters | 431 BUFx12, none (F8) |
| partition clock pins, worst slew at TT | 20.4 ps | 33.9 ps (F8; sign-off allows 60) |
| partition hold buffers | 704 | 791 (F8) |
| partition power on the workload | 16.14 mW | 15.74 mW (F8) |
| top hold buffers | 3,676 | 1,081 (S7) |
| top setup at SS, hold at FF | +31.8 ps, +7.7 ps | +34.1 ps, +3.7 ps (S7; hold +1.3 ps at SS) |
| top power on the workload | 86.5 mW | 84.7 mW (S7) |
| `make targets-view` | fails at SS (30 fs) | passes (S7 on F8) |
| flat timing, SS and FF, both modes | pass, setup +30.6 ps, hold +7.7 ps | pass, setup +22.8 ps, hold +0.3 ps at SS and +4.2 ps at FF (S7 on F8) |
| clock offset, partitions against top | +7.2 ps at SS, +1.5 ps at FF | +3.9 ps at SS, -1.5 ps at FF (S7 on F8) |
| static IR drop, both levels summed | 1.683% VDD, 1.621% VSS | 1.649% VDD, 1.589% VSS (S7 on F8) |

F7, the first try at a smaller tree, used leaves of 32 registers and routed
at 47.50%, but a leaf in a dense region held 45 registers and sign-off's
clocks check failed at 77 ps on its far clock pin at TT (limit 60). F8 keeps
leaves of 16 and splits the 18 largest.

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
- CI (`.ci/run`, which calls `make ci`) passed with an empty HOME in 876 s at
  8 threads on abff652; later commits change run records and documents.
- The top on F8 (S7) is signed off, and so is the top with the changed
  partition E4 (record `runs/s7_sync_on_f8.rst`).
- The hold ECO routes only the nets that it changes. Extraction had dropped
  the router's patches in the same session, so every kept wire broke the
  minimum area rule again (336,357 markers); it now runs in a session of its
  own (record `runs/f7_fold_clock_leaves.rst`).
- Mutant 95 at the top: `make formal` proves it equivalent at the ports of
  `sync_marker_fold` under the fold feed's rules, and proves that the top's
  feed keeps those rules for every input of the top (`sync_feed:rules`, with
  the fold's done pulse proved in `sync_feed:done`; record
  `runs/mutant_survivors.rst`).
- `make views` builds the four hand-off sets, with SDCs whose port budgets are
  written as numbers for each corner and which read in `sta` without the
  sign-off installation (`make views-bad` shows the check failing).

Open:
- In release 1.0 the routed partition reads 48.38% (changed 48.25%)
  against the own band of 44 to 48%. On main F8 reads 47.63% and E4 47.50%.
- In release 1.0 `make targets-view` fails at SS: the view's setup
  slack at `scan_in[0]` and `scan_in[1]` reads 22 and 30 fs above the flat
  partition's (limit 20 fs), on paths with 970 ps of slack. The view of V2
  on main fixes it (largest optimism 10.6 fs, record
  `runs/view_accuracy.rst`).
- Mutant 95 at the top is proved equivalent from the zero state in mode
  `func` only: a start from any state followed by the specification's reset,
  and shift mode, are not covered. Sign-off still lists it as a survivor
  (19 of 20 control mutants caught, against a bar of 70%).
- The late window ties a phase with the one before it when the first guard
  slot carries no afterpulse counts (DR17). That is the change as specified.
- S6, F8, E4 and S7 are not in a release and have not run from a clean
  checkout, so there is no release 1.1 yet. S6's setup at SS was +14.5 ps
  against S5's +31.8 ps, because a flop's output also drives a long scan
  hop; S7 reads +34.1 ps, and its worst path was not read.
- Flat hold at SS on S7 and F8 is +0.3 ps, on the top input `in_data[49]`
  to `u_input.port_data[49]_reg/D`; it was not repaired further.
- Hold at the top fell 12.5 ps from global route to extraction in S6. The
  loss is in the clock: on the worst paths the launch leaf arrives 7 to 10
  ps earlier and the capture leaf 1 to 4 ps later once extracted
  (`scripts/hold_clock_split.tcl`, record `runs/s6_sync_leaf_scan.rst`).
  The hold ECO on extracted wires covers it; the estimate is not corrected.
- The hold ECO routes only the changed nets in the partition, but its
  router still visits the whole level in each pass, so it saves only about
  a third of its time. At the top (S7) routing only the changed nets left
  28 markers on them, which no routing in the same session removed; the
  top's ECO therefore routes every signal net again in a session of its
  own (about 30 minutes at 8 threads). The router's state behind the 28
  markers was not traced.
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
| `make formal` | proofs that the surviving mutants change no output: the partition's two, and mutant 95 with the top's feed rules |
| `make eco-rtl`, `make eco-sim` | the late change's patched RTL and its bench runs |
| `make fold-eco-late fold-eco-late-views` | the late change as an ECO on the closed partition |
| `make sync-eco-late` | the top's GDS with the changed partition |
| `make -k signoff` | every level from a clean checkout to GDS, the late change, sign-off and the own checks |
| `make views` | hand-off views of both levels, closed and changed, under `build/views/` |

The test command is `make ci`.
