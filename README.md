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

![routed top level, S15](runs/images/s15_sync_routed.png)

The routed top S15 on F13 (M3 to M7, `scripts/layout_picture.py` on its GDS):
the four partitions in a 2 x 2 array with 12 um channels, the clock trunk and
the slot bus along the horizontal channel, the fold SRAM in the north-east
corner and the top's own logic in the east strip.

## State of main

The RTL is frozen from commit e6e94d9. Two changes came after the freeze,
each with its reason in its commit: the acquisition rules of commit 45dea58
(design review DR20 to DR23) and the secondary's symbol start of commit
0929ea5 (DR24). The late change (the guard window skips its first guard
slot) is a patch in `eco/`, which make applies to a copy, and an ECO on the
closed partition.

The design on main is signed off at both levels, closed and changed:

| level | run | built from | sign-off |
|---|---|---|---|
| partition `ppm_fold` | F13 | main at d3540fe; a clean checkout of 0929ea5 gives its databases by md5 through `final.odb` | SIGNOFF PASS, 29 checks, with `--release` |
| late change `ppm_fold_eco` | E10 | E10 on F13 | SIGNOFF PASS, 30 checks, with `--release` |
| top `ppm_sync` | S15 | commit 0929ea5 on F13's views | SIGNOFF PASS, 30 checks, with `--release` |
| changed top `ppm_sync_eco` | S15 with E10 | `make sync-eco-late` | SIGNOFF PASS, 30 checks, with `--release` |

All four ran in one build folder, started from this checkout, not from a
clean checkout (record `runs/s15_sync_symbol_start.rst`; how F13 and E10
were built is in `runs/s14_sync_acquisition.rst`). `runs/signoff.csv` holds
the figures of F13, E10 and S15. The figures below come from those runs and
from the own checks in the same build folder.

| target | specification | closed design | changed design | run |
|---|---|---|---|---|
| throughput | 16 slots per cycle | 16.0 | 16.0 | bench `case=workload` |
| latency, last slot in to beat out | constant, at most 7 cycles | 6, equal for every beat | 6 | bench |
| setup at SS 0.63 V 100 C, 5% OCV, 27 ps | no negative slack at 909 ps | partition +29.6 ps; top +12.7 ps; flat +12.7 ps | partition +29.6 ps; top +12.7 ps; flat +12.7 ps | F13, E10, S15, `make targets` |
| hold at FF, 8 ps | no negative slack | partition +7.7 ps; top +5.4 ps; flat +5.4 ps | partition +7.6 ps; top +5.4 ps; flat +5.4 ps | F13, E10, S15 |
| hold at SS, 8 ps | no negative slack | partition +33.6 ps; top +17.9 ps; flat +18.6 ps | partition +32.4 ps; top +17.9 ps; flat +18.6 ps | F13, E10, S15 |
| flat timing, both modes, SS and FF | closes across both levels | pass; every loaded driver annotated | pass | `scripts/flat_timing.tcl` on one joined SPEF |
| clock, partitions against top | balanced | mean offset +0.2 ps at SS, -3.0 ps at FF | -0.1 ps at SS, -3.3 ps at FF | flat timing |
| partition utilization at RTL freeze | 46% | 45.99% of the frozen netlist at floorplan; 47.48% routed (own band 44 to 48%) | 47.34% routed | F13, E10, `scripts/target_utilization.py` |
| hold buffers | | partition 553 (339 port, 146 functional, 68 scan); top 1,000 (603 functional, 177 port, 137 scan, 83 partition, 0 SRAM) | | `scripts/hold_buffer_classes.py` |
| die outline, goal | about 1.5:1, at most 71,038 um2 | 326.430 x 217.620 um (1.500) | the same database | S15, `scripts/target_outline.py` |
| channels between partitions | at most 12 um | 11.88 and 11.97 um | the same | S15 |
| SLVT share | at most 32% of cells | partition 0%, top 1.13% (298 cells) | partition 0%, top 1.13% | `scripts/target_vt.py` |
| static IR drop | 3% per rail | partition 0.383% VDD, 0.358% VSS; top 1.272%, 1.237%; sum 1.655% VDD, 1.595% VSS | sum 1.655% VDD, 1.595% VSS | `scripts/target_ir.py` |
| power on the workload | | top with partitions 85.83 mW | 85.80 mW | S15 sign-off |
| function checks | bench, coverage, mutants, gate simulation | partition 100% lines and branches, mutants 29/30 and 19/20 (survivors proved equivalent, `make formal`); top 99.83% and 99.77%, 30/30 and 19/20; gate simulation 24/24 | partition the same; top 100% and 99.31%, 29/30 and 18/20 (survivors 1, 95 and 97); gate simulation 24/24, the afterpulse case included | sign-off |
| scan shift simulation | every chain shifts | partition 12 chains of 377 and 378 flops; top 12 chains of 1,866 flops | top 12 chains of 1,825 to 1,866 flops | `scripts/scan_shift_sim.py` |
| four-state run | no unknown control output after reset | pass on the RTL and both final netlists | pass on both final netlists | `scripts/xprop_sim.sh` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, with `--release` | SIGNOFF PASS, 30 checks, with `--release` (frozen included) | F13, E10 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, with `--release` | SIGNOFF PASS, 30 checks, with `--release` | S15 |

## Releases

| release | commit | partition, top, late change | record |
|---|---|---|---|
| 1.0 (`release-1.0`, `v1.0`) | 8ed2cf2 | F6, S5, E3; missed the partition's routed utilization (48.38%) and the view at SS (30 fs) | `runs/index.rst`, `runs/excerpts/clean_release_1.0.txt` |
| 1.1 (`release-1.1`, `v1.1`) | 28f5dcf | F8, S8, E4; SIGNOFF PASS at both levels, closed and changed, and every own check, from one clean checkout with an empty HOME | `runs/release_1_1.rst`, `runs/excerpts/clean_release_1.1.txt` |

Release 1.2 is not declared (below).

## What is closed and what is open

Closed:
- Specification, interface note, integration note and design review (DR1
  to DR24, each with the case, proof or run that covers it); a bit-exact
  reference model with both guard windows; twelve bench cases for the
  closed design and the afterpulse case for the late change, which the
  frozen RTL fails as intended; a partition bench.
- The RTL changes after freeze (commits 45dea58 and 0929ea5): each fault
  has a case segment that fails on the RTL before the change, and `make
  formal-feed` proves the fold feed's rules with the pairing (the bad tasks
  fail as they must).
- Function sign-off at both levels: bench, line and branch coverage and
  mutants. The closed design's survivors are proved equivalent by `make
  formal` (the partition's two, and the top's mutant 95 under the fold
  feed's rules; record `runs/mutant_survivors.rst`).
- Both levels signed off, closed and changed, on F13, E10 and S15, with
  every own check of both designs passing on them (table above).
- The partition's port budgets are set per port group from the top's side
  of each port in all four placements; `make targets-budgets` compares every
  pin with them and `make targets-budgets-tight` shows it failing. The top
  closes against budget views of the partition, and sign-off and the
  hand-off read the partition's own views, written one corner a session
  from constraints without a port driver (records `runs/port_budgets.rst`,
  `runs/s10_sync_budget_views.rst`).
- Flat timing reads one SPEF joined at the partition ports, fails on any
  loaded driver without parasitics, and is seen to fail on a SPEF with one
  port net left out (`make targets-flat-corrupt`, record
  `runs/flat_joined.rst`).
- The scan feed-throughs into `u_fold0` (DR19) are balanced in the top's
  tree stage and repaired on extracted wires by the hold ECO (records
  `runs/s13_sync_feedthrough.rst`, `runs/s14_sync_acquisition.rst`).
- The partition's stages through global route repeat by checksum in other
  checkout paths and HOME, and so do the top's tree stage and global route
  from one input (records `runs/t1_sync_scan_heads.rst`, `runs/sync_repeat.rst`).
- The hand-off sets of F13, E10 and S15 (`make -j2 views`), whose SDCs read
  in `sta` without the sign-off installation, with every SDC check passing
  (`make views-bad` shows the check failing).
- CI (`.ci/run`, which calls `make ci`) passed with an empty HOME in 691 s
  at 8 threads on a clone of 0929ea5, whose lock check compared with the lock.
- `signoff lock` passes, and `signoff/pending` is empty.

Open:
- Release 1.2 is not declared. `signoff run --release` gives SIGNOFF
  PASS for all four configurations in the build of S15 (F13, E10, S15 closed
  and changed), and `runs/signoff.csv` holds S15's figures. A clean checkout
  of 0929ea5 with an empty HOME (`make -k -j2 signoff`) rebuilt F13 by md5 and
  repeated S15's placement, tree stage, global route and detailed route by
  md5; its top's sign-off had not run when these figures were written. Still to do: the release from that checkout, the tree
  stage repeated in the other surroundings, and a test for each new survivor
  of the changed top (below).
- A secondary at M = 32 to 128 that meets a +1 slip where two of its data
  beats end completes only the later one, so correlator B misses the
  earlier data beat of that symbol (its marker counts there keep the values
  of the symbol before). Where the earlier one is data beat 0 of the first
  symbol after a switch, that beat starts the symbol without it. This is
  the price of keeping the tracker moving (DR22, DR24); the slips case
  shows 4 such beats in 4,096 at M = 128 with both candidates on one
  tracker.
- Fold entries whose secondary is on another hypothesis take 0 once B's
  symbols drift more than two ahead or one behind the primary's (the energy
  case shows both). Such a B cannot win a takeover on its marker.
- The feed proof's reach covers stop at frame 0 of the fold (at least 1,024
  symbols, beyond the cover depth); the bench shows the SRAM entries.
- Mutant 95 at the top is proved equivalent from the zero state in mode
  `func` only: a start from any state followed by the specification's reset,
  and mode `shift`, are not covered. Sign-off lists it as a survivor (19 of
  20 control mutants caught, against a bar of 70%).
- The late window ties a phase with the one before it when the first guard
  slot carries no afterpulse counts (DR17). That is the change as specified.
- The partition's view rule in make goes by date, so a fresh checkout over a
  copied build writes the views again from the same database.
  `designs/ppm_sync_eco.json` names `build/eco` paths, so `make eco-sim`
  runs only in the default build folder.
- The changed top (`ppm_sync_eco` on S15) leaves two drawn mutants alive
  besides 95: 1 (`u_picker.merge_high_over_second` stuck at 0) and 97
  (`u_fold3.u_search.energy_valid` stuck at 1 in the guard search). The
  late-window replays of the cases do not catch them, while on the closed
  top the energy case catches both; its branch coverage is 99.31% against 99.77%
  closed. Sign-off's bar is met (96.7% of all, 90% of control mutants), but
  neither has a test yet.
- Hold at the top falls between global route and extraction (12.5 ps in S6,
  record `runs/s6_sync_leaf_scan.rst`), mostly in the clock. The hold ECO on
  extracted wires covers it; the estimate is not corrected.
- The hold ECO's router visits the whole level in every session, and each
  DRT-1231 stop costs a session, so a round of a few dozen nets takes about
  20 minutes at the top.
- The budget views are stricter than the budget check on inputs by the clock
  spread at the partition pin past the common path (16.4 ps at SS and 10.0
  ps at FF on S9), so the top's flow can read a small miss on an input that
  the check passes.
- The budgets were set from figures counted from the sign-off reference
  (run B1). Counted from the top's reference they leave 12.1 to 15.8 ps of
  their 25 ps margin on S7's inputs at SS, and `rep_data` 3.7 ps of its 15
  ps `-min` margin (record `runs/port_budgets.rst`). They were not set
  again.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
with OpenSTA, Yosys with read_slang, SymbiYosys with z3 (`make formal`),
Verilator, Icarus Verilog, KLayout and Python 3 with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.
Nothing else is installed.

Three analysis scripts run by hand and are not part of the build or CI:
`scripts/layout_picture.py` (the layout pictures), `scripts/hold_buffer_classes.py`
(hold buffers by the class of path they delay) and `scripts/hold_clock_split.tcl`
(the clock's share of a hold change between two databases). Every ECO stage in
the tree runs in the build of S15; no ECO script or metal patch is kept outside it.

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
| `make targets` | own checks on the final levels: utilization, threshold flavours, outline, IR sum, partition view, flat timing, port budgets |
| `make targets-budgets`, `make targets-budgets-tight` | the top's side of every partition port against the partition's budgets, and the same check on a budget set too tight, which must fail |
| `make flat-excerpts` | copy the flat timing excerpts of one design into `runs/excerpts/` |
| `make checksums` | md5 of every stage database, to compare rebuilds stage by stage |
| `make formal`, `make formal-feed` | proofs that the surviving mutants change no output (the partition's two, and mutant 95 with the top's feed rules), and the fold feed's rules |
| `make eco-rtl`, `make eco-sim` | the late change's patched RTL and its bench runs |
| `make fold-eco-late fold-eco-late-views` | the late change as an ECO on the closed partition |
| `make sync-eco-late` | the top's GDS with the changed partition |
| `make -k signoff` | every level from a clean checkout to GDS, the late change, sign-off and the own checks |
| `make views` | hand-off views of both levels, closed and changed, under `build/views/` |

The test command is `make ci`.
