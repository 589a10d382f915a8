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

The routed top (run S8 of release 1.1, M3 to M7 shown): the four partitions in
a 2 x 2 array with 12 um channels, the clock trunk and the slot bus along the horizontal
channel, the fold SRAM in the north-east corner and the top's own logic in the
east strip.

## Targets and results

RTL freeze is declared: the RTL is frozen from commit e6e94d9, and every later
RTL change must name its reason in its commit. The late change (the guard
window skips its first guard slot) is a patch in `eco/`, applied by make to a
copy, and an ECO on the closed partition.

Release 1.1 is declared (branch `release-1.1`, tag `v1.1`): the code of
commit 28f5dcf (partition F8, top S7's flow and inputs, late change E4) with
the records of its run. It was run from one clean checkout
with an empty HOME (record `runs/release_1_1.rst`, excerpts in
`runs/excerpts/clean_release_1.1.txt`):

- `make -k -j2 signoff` at 28f5dcf, 11:33 to 16:03 UTC on 2026-12-27, built
  every level from RTL and gave SIGNOFF PASS for `ppm_fold` (28 checks),
  `ppm_fold_eco`, `ppm_sync` and `ppm_sync_eco` (29 checks each), each with
  its record check within the bounds of `runs/signoff.csv`, and then passed
  every own check of both designs.
- The partition came out as F8 byte for byte, and the changed partition as
  E4, database and views. The top did not come out as S7: the tree stage's mirroring step put one
  cell in another orientation from the same inputs, and the routes and the
  hold ECO differ from there. The release's top is that database, named S8,
  signed off as built. `runs/signoff.csv` keeps S7's figures, which S8 meets
  within the record check's bounds.
- `make -j2 views` in the same checkout built the four hand-off sets, from
  which the integration note's port budgets are taken.

Release 1.0 (commit 8ed2cf2, branch `release-1.0`, tag `v1.0`: partition F6,
top S5, late change E3) was run the same way on 2026-12-26, in two steps
because of two faults of the make files, and missed two own checks: the
partition's routed utilization (48.38%) and the view at SS (30 fs); its
record is in `runs/index.rst` and `runs/excerpts/clean_release_1.0.txt`.
Release 1.1 closes both.

The table gives release 1.1's figures.

| target | specification | closed design | changed design | run |
|---|---|---|---|---|
| throughput | 16 slots per cycle | 16.0 | 16.0 | bench `case=workload` |
| latency, last slot in to beat out | constant, at most 7 cycles | 6, equal for every beat | 6 | bench |
| setup at SS 0.63 V 100 C, 5% OCV, 27 ps | no negative slack at 909 ps | partition +20.8 ps; top +34.8 ps; flat +22.8 ps | partition +20.4 ps; top +34.8 ps; flat +22.4 ps | F8, S8, E4, `make targets` |
| hold at FF, 8 ps | no negative slack | partition +12.1 ps; top +1.3 ps; flat +1.3 ps | partition +9.8 ps; top +1.3 ps; flat +1.3 ps | F8, S8, E4 |
| hold at SS, 8 ps | no negative slack | partition +34.5 ps; top +6.0 ps; flat +3.2 ps | partition +34.2 ps; top +6.0 ps; flat +3.2 ps | F8, S8, E4 |
| flat timing, both modes, SS and FF | closes across both levels | pass; every loaded driver annotated | pass | `scripts/flat_timing.tcl` on one joined SPEF |
| clock, partitions against top | balanced | mean offset +2.7 ps at SS, -2.6 ps at FF | +2.8 and -2.5 ps | flat timing |
| partition utilization at RTL freeze | 46% | 45.99% of the frozen netlist at floorplan; 47.63% routed (own band 44 to 48%) | 47.50% routed | F8, E4, `scripts/target_utilization.py` |
| hold buffers | | partition 791; top 1,072 (705 functional, 210 port, 108 scan, 49 partition, 0 SRAM) | | `scripts/hold_buffer_classes.py` |
| die outline, goal | about 1.5:1, at most 71,038 um2 | 326.430 x 217.620 um (1.500) | the same database | S8, `scripts/target_outline.py` |
| channels between partitions | at most 12 um | 11.88 and 11.97 um | the same | S8 |
| SLVT share | at most 32% of cells | partition 0%, top 1.50% (395 cells) | partition 0% | `scripts/target_vt.py` |
| static IR drop | 3% per rail | partition 0.384% VDD, 0.359% VSS; top 1.265%, 1.230%; sum 1.649% VDD, 1.589% VSS | sum 1.650%, 1.589% | `scripts/target_ir.py` |
| power on the workload | | top with partitions 84.7 mW | 84.8 mW | S8 sign-off |
| function checks | bench, coverage, mutants, gate simulation | partition 100% lines and branches, mutants 29/30 and 19/20 (survivors proved equivalent, `make formal`); top 99.82% and 99.52%, 30/30 and 19/20; gate simulation 24/24 | the same, with the afterpulse case | sign-off |
| scan shift simulation | every chain shifts | partition 12 chains of 377 and 378 flops; top 12 chains of 1,857 to 1,862 flops | top 12 chains of 1,830 to 1,862 flops | `scripts/scan_shift_sim.py` |
| four-state run | no unknown control output after reset | pass on the RTL and both final netlists | pass on both final netlists | `scripts/xprop_sim.sh` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks (frozen included) | F8, E4 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | S8 |

![routed top level, S8](runs/images/s8_sync_routed.png)

S8 on F8, M3 to M7 shown (`scripts/layout_picture.py` on the release's GDS).
S7's picture, which differs in its wiring only, is in the S7 record.

Against release 1.0:

| figure | release 1.0 (F6, S5) | release 1.1 (F8, S8) |
|---|---|---|
| partition utilization, routed | 48.38% (missed) | 47.63% (pass) |
| partition setup at SS, hold at FF | +28.5 ps, +10.3 ps | +20.8 ps, +12.1 ps |
| partition clock tree (tree buffers, dummy loads) | 730 BUFx12, 301 inverters | 431 BUFx12, none |
| partition clock pins, worst slew at TT | 20.4 ps | 33.9 ps (sign-off allows 60) |
| partition hold buffers | 704 | 791 |
| partition power on the workload | 16.14 mW | 15.73 mW |
| top hold buffers | 3,676 | 1,072 |
| top setup at SS, hold at FF | +31.8 ps, +7.7 ps | +34.8 ps, +1.3 ps (hold +6.0 ps at SS) |
| top power on the workload | 86.5 mW | 84.7 mW |
| `make targets-view` | fails at SS (30 fs) | passes |
| flat timing, SS and FF, both modes | pass, setup +30.6 ps, hold +7.7 ps | pass, setup +22.8 ps, hold +3.2 ps at SS and +1.3 ps at FF |
| clock offset, partitions against top | +7.2 ps at SS, +1.5 ps at FF | +2.7 ps at SS, -2.6 ps at FF |
| static IR drop, both levels summed | 1.683% VDD, 1.621% VSS | 1.649% VDD, 1.589% VSS |

Between the releases main ran S6 (the top's chains stitched by clock leaf
after its tree, a hold ECO in both modes with a slew repair on extracted
wires; record `runs/s6_sync_leaf_scan.rst`), F8 (clock leaves of 16
registers and no dummy loads, which brings the partition's routed
utilization into the own band; record `runs/f7_fold_clock_leaves.rst`), E4
(the late change on F8) and S7 (the top on F8, whose hold ECO routes every
signal net again in a session of its own; record `runs/s7_sync_on_f8.rst`).
F7, the first try at a smaller tree, used leaves of 32 registers and routed
at 47.50%, but a leaf in a dense region held 45 registers and sign-off's
clocks check failed at 77 ps on its far clock pin at TT (limit 60). F8 keeps
leaves of 16 and splits the 18 largest.

## On main after release 1.1

Release 1.1 is the latest release. Main has moved on from it in the
partition's port budgets, the top's closure against them, the top's tree
stage and hold ECO, and the late change's route. The figures below come
from one build tree, not from a clean checkout: F9 from commit 7e78eb4 (its
ECO with the stage of release 1.1), E6 and S10 from ccc7511, S11 from
37351c1 and S12 from 3b628a1, except where a run below names its own
checkout. Release 1.2 is not declared: its first clean checkout (run C1)
did not rebuild F9 and stopped the top at global route, and its second (run
C2, commits 018c965 to 6778dde) signed off both partitions but not the top,
whose scan chain heads changed a connection that the RTL makes (below). The
top built again in C2's clone without the heads (run S13, commit 7013c19)
passed global route with the scan feed-throughs balanced in its tree stage,
and its ECO then broke setup on them; it was stopped before GDS (below).

- Port budgets (record `runs/port_budgets.rst`, runs B1 and B2, design
  review DR18). Each partition port group has its own budget, set from the
  top's side of each port on S7 and S8 in all four placements at SS and FF
  in both modes, with 25 ps on `-max` and 15 ps on `-min`. `make
  targets-budgets` checks every pin of the four instances, and `make
  targets-budgets-tight` shows it failing on a budget 1 ps under the
  figure. The check counts from the partition's reference register as the
  top clocks it, with no port driver: 278.8 ps late at SS on F9, against
  293.7 ps in the partition's own sign-off, whose port driver was counted
  twice before (B2). From that reference S7 still passes, with 12.1 to 15.8
  ps left on its inputs at SS.
- F9, the partition against the new budgets: SIGNOFF PASS, 28 checks;
  setup +28.9 ps at SS, hold +2.7 ps at FF, 47.46% routed, 15.72 mW (record
  `runs/f9_fold_budgets.rst`).
- E6, the late change on F9, routed in two sessions (the first stopped on
  DRT-1231, the second removed that net's wires and routed clean) and gave
  SIGNOFF PASS for `ppm_fold_eco`, 29 checks: setup +27.7 ps, hold +3.8 ps,
  15.72 mW. E5, the same change with both routes in one session, had
  stopped at 264 markers. `flow/ppm_fold_eco/route.tcl` now routes once a
  session.
- Budget views: the partition's view session also writes
  `ppm_fold_budget_*.lib`, in which each pin's own timing is bounded by its
  budget, and the top's flow closes against them, while sign-off and the
  hand-off read the partition's own views. S9, closed against the own
  views, missed 13 budgets at SS (`rst_n` 514.4 ps against 425). S10, the
  top built again on the budget views (record
  `runs/s10_sync_budget_views.rst`), passes the budget check in all four
  runs (`rst_n` 339.4 ps, `slot_data` 384.0 against 475). Its sign-off
  failed on clock slew: the tree hung three leaves of the aligners' gated
  clock up to 104 um from their registers, 25 clock pins read up to 80.0
  ps at TT against 60. Setup was +0.5 ps at SS and hold +1.8 ps at FF.
  S11, S10's routed database with a hold ECO that first buffers the
  registers over the clock slew limit at their centroid, passed the clocks
  check and failed hold at FF by 10.5 ps (`input_data[19]_reg` to an
  aligner register behind a new buffer), since the ECO's hold repair
  cannot see a clock change before it is routed and extracted. The tree
  stage now buffers every leaf that reaches a register more than 50 um from
  its buffer (commit 3b628a1). S12, the top built again from the tree
  stage with it, gives SIGNOFF PASS for `ppm_sync` (28 checks): setup +6.1
  ps at SS, hold +3.9 ps at FF, 84.96 mW, and passes the budget check in
  all four runs; `runs/signoff.csv` holds its top figures. The changed top
  on S12 (with E6) gives SIGNOFF PASS for `ppm_sync_eco` (28 checks):
  setup +6.1 ps at SS, hold +3.9 ps at FF, 85.03 mW, recorded in
  `runs/signoff.csv`. Every own check of the closed design passes on S12
  with F9: flat setup +6.1 ps at SS, flat hold +10.7 ps at SS and +3.9 ps at
  FF in both modes, clock offset +0.3 ps at SS and -2.8 ps at FF, IR sum
  1.648% VDD and 1.588% VSS, the view safe at SS and FF, and the budget
  check in all four placements (record `runs/s10_sync_budget_views.rst`).
- Run C1 (record `runs/clean_1_2.rst`), `make -k -j2 signoff` on a clean
  checkout of eda05c2: the partition's stages repeat F9's through
  placement, and its tree stage does not. Both tree databases hold the same
  cells, places and pins, but the thirteen buffers of the stage's setup
  repair are made in another order and carry other ids, and global route,
  which visits nets by id, parts from there. The new partition (F10) and
  its late change (E7) give SIGNOFF PASS (setup +25.5 and +25.3 ps, hold
  +1.7 and +1.9 ps at FF). The top on F10 was stopped by the flow's guard
  at global route, setup -24.3 ps and hold -7.1 ps against the budget
  views, the setup on `u_fold0/scan_in[9]`, so neither top was built or
  signed off. The ids followed the order in which the stage removed
  dangling scan nets, by handle, which moved with the input's path (run
  R2); since commit 0793506 it removes them by name (run R3), so main's
  flow no longer builds F9 or S12, whose figures stand as built.
- Run C2 (record `runs/clean_1_2_c2.rst`), a second clean checkout with an
  empty HOME, run in parts from 15:58 to 20:51 UTC on 2026-12-28 while the
  clone was moved forward four times, each time before the stages that the
  new commits change had started:
  - Partition F11: SIGNOFF PASS for `ppm_fold` (28 checks; setup +23.9 ps at
    SS, hold +3.4 ps at FF, 15.72 mW), and its late change E8 SIGNOFF PASS
    for `ppm_fold_eco` (29 checks; +23.6 ps, +3.2 ps). Its placement is F9's
    and its tree stage R3's database by checksum. Placement repair, the tree
    stage and global route gave C2's databases in four more runs with other
    checkout paths and HOME (run R4, record `runs/t1_sync_scan_heads.rst`).
    `optimize_mirroring` is replaced at both levels by the flow's own pass in
    order of HPWL and id (`flow/common/mirror.tcl`), which on these inputs
    mirrors the same cells.
  - The top's stages from global placement through global route also
    repeated four times by checksum (R4). Global route read setup +12.1 ps
    and hold +10.0 ps, detailed route left no marker, and two hold ECO
    passes ended at setup +11.5 ps at SS and hold +3.2 ps at FF against the
    budget views.
  - `ppm_sync` sign-off failed: equiv, rtl and structure, because each top
    chain started at a top flop that then drove `u_fold0`'s scan input, where
    the RTL connects that input to the port; and record, since the top is
    another design than S12 (setup +33.7 ps against 6.1 recorded). Slack,
    clocks, electrical, DRC, LVS, IR and power passed (setup +33.7 ps, hold
    +3.2 ps, 84.75 mW). The heads are taken out again (DR19 open); the top
    without them on F11 stopped at global route on the same feed-through,
    hold -4.5 ps at SS on `scan_in[0]` (run T3).
- Scan feed-throughs into `u_fold0` (DR19; record
  `runs/s13_sync_feedthrough.rst`, runs T4 and S13). The top's tree stage
  now ends with a step of its own (`flow/ppm_sync/feedthrough.tcl`): the
  hold buffers ahead of each scan input's port buffer come out, the port
  buffer gets the cell that leaves the most slack on the worse side, a
  delay cell goes ahead of it where hold is short, in passes on a fresh
  global route until a pass moves no cell, and the chains stay dont_touch.
  The tree stage also reads the SDC again after its clock balance: the
  port budgets count from the register nearest the mean clock arrival, and
  the one chosen before the balance put the scan inputs 22 ps early (T4).
  On C2's placement the global route stage then read setup -4.7 ps and
  hold +10.0 ps (T4-h), and C2's clone moved forward to 7013c19 gave the
  same databases by checksum through global route (S13: `4_cts` dacca30d,
  `5_1_grt` ff250602). S13 routed with 0 markers; the setup step on
  extracted wires read +7.7 ps, and the first hold ECO pass, repairing
  mode shift with constraints that see no func setup, put hold buffers on
  nine scan inputs; the second pass read setup -63.8 ps at SS, and the run
  was stopped. On S13's routed wires each scan input's hold is 11.7 ps
  worse at SS in mode shift than in func, and the window between func
  setup and shift hold at SS is 12 to 16 ps; the scan inputs moved by up
  to 14 ps between the last global route and extraction. The step and the
  setup step on extracted wires now take each chain's worst over both
  modes, and the latter sets the chains' threshold flavours and keeps them
  out of the hold ECO (run once on S13's routed database: threshold swaps
  alone left hold in mode shift at -20.5 ps on `scan_in[6]`, since S13's
  chains were balanced in func only). Neither change has been through a
  full top build.
- Scratch runs T1 and T2 on C1's partition (record
  `runs/t1_sync_scan_heads.rst`) brought three top flow changes that C2 used:
  setup on extracted wires repaired by threshold-voltage swaps, which change
  no wire, before the hold ECO (`flow/ppm_sync/eco_vt.tcl`); a clock leaf
  over the slew limit swapped to SLVT there, in place of the hold ECO's
  centroid buffer, whose clock came 54 ps late at FF once routed (T1: hold
  -27.1 ps); and the tree stage's long leaves split by reach after the sinks
  are legalised (T2: a clock gate 38 um from its buffer instead of 86). A
  second hold ECO pass runs on the routed, extracted result of the first.
- The top's tree stage repeats (record `runs/sync_repeat.rst`, run R1), and
  `make checksums` lists the md5 of every stage database.
- The top's hold ECO routes the changed nets in rounds of one route a
  session, with the kept nets that a round's markers or DRT-1231 stop name;
  routing every net is the fallback. S9 and S10 each took three rounds.
- Flat timing writes excerpts with the worst paths in full and the clock
  arrivals, named by design, run and commit. `runs/excerpts/flat_*` now hold
  S12 with F9 (closed) and with E6 (changed), both modes at SS and FF, made
  in the build of S12 with `FLAT_RUN` set and `FLAT_COMMIT=3b628a1` (that
  checkout differed from 3b628a1 only in `runs/signoff.csv`, which flat
  timing does not read). The changed design: setup +6.1 ps at SS, hold
  +10.7 ps at SS and +3.9 ps at FF, clock offset +1.3 ps at SS and -2.2 ps
  at FF.
- The hand-off SDCs of mode `shift` now read the clock gates as sign-off
  does. The hand-off sets for F9, E6 and S12 pass their check (`make
  views`; the 12 top SDCs agree within 0.002 ps on 322 slacks each).

## On main after commit 45dea58: acquisition mends

Four rules of the acquisition gave results that the specification's own
claims rule out, and were mended after RTL freeze in the RTL, the reference
model and the specification together (commit 45dea58, design review DR20 to
DR23):

- The marker fold covers frames 1 to F of the symbol count. Frame 0 only
  fills the correlators, because the acquire clear leaves C(n) of its first
  15 symbols short of 16 marker symbols (DR20).
- A track switch also needs the new primary's relative position in the
  guard or on its first slot, so a +1 step at M = 16 no longer sends one
  symbol twice (DR21).
- Only the primaries hold off a +1 slip. Two alignments on one hypothesis
  at M = 128 had stopped the tracker; the secondary now completes the later
  of two data beats, and correlator B misses the earlier one (DR22).
- Fold entry s takes correlator B's value of the secondary's own symbol s,
  paired by count from the acquire clear, so a takeover no longer fails when
  B's pulse comes a cycle after A's (DR23).

Each fault has a segment in an existing bench case (fold, lock, slips,
takeover), and the energy case covers both pairing fallbacks. All twelve
runs pass on the new RTL (398,978 cycles) and each case with a new segment
fails on the RTL before 45dea58. `make formal-feed` proves the new fold feed
against the marker fold's rules. The top's `func` SDC now holds `scan_en`
low without a condition, and the late change's frozen check excepts only
the 20 flops of history stage 31 and `tap_subtract`.

Runs on this state (record `runs/s14_sync_acquisition.rst`), on a new
machine with an empty HOME:

- F13, the partition from main: its databases are F12's by checksum through
  global route. SIGNOFF PASS for `ppm_fold` (29 checks): setup +29.6 ps at
  SS, hold +7.7 ps, 15.82 mW. The bench's cycle count (9,412, was 8,127) is
  recorded in `runs/signoff.csv` for all four configurations.
- E10, the late change on F13, with the narrowed frozen check: SIGNOFF PASS
  for `ppm_fold_eco` (30 checks): setup +29.6 ps, hold +7.6 ps, 15.82 mW.
- S14, the top at 45dea58 on F13: placement +27.3 ps, tree stage +9.2 /
  +7.6 ps, global route +4.3 / +7.8 ps, detailed route 0 markers. On
  extracted wires the scan inputs into `u_fold0` came out about 30 ps
  faster than the tree stage's global route estimated (hold down to -27.4
  ps at SS on `scan_in[5]`, with setup +100 to +146 ps). Commits dd51fe3
  and a0f5c16 release those chains, cells and nets, to the hold ECO, which
  then repaired them (func +0.6 ps, shift +3.2 ps after its first repair).
- S14's second ECO pass read setup +18.2 ps and hold +3.3 ps and changed
  nothing. In S14's clone, with the partition's sign-offs run again there
  (F13: SIGNOFF PASS for `ppm_fold`, 28 checks; E10: SIGNOFF PASS for
  `ppm_fold_eco`, 29 checks), S14 gives SIGNOFF PASS for `ppm_sync` (29
  checks; setup +18.6 ps at SS, hold +3.3 ps at FF, 85.88 mW, 24,321 cells
  synthesized, 3,945.9 um2 of cells) and, with E10's GDS merged, SIGNOFF
  PASS for `ppm_sync_eco` (29 checks; 85.86 mW). Both record checks pass
  against `runs/signoff.csv`. The lock check reads N/A there, since the
  clone lies outside the project's folder; `signoff lock` in the checkout
  passes. The first sign-off of S14 in the clone, before the partition's
  own runs were there, failed levels and record (the partitions' power
  counted at 0, 22.6 mW).
- Own checks of the closed design on S14 with F13, in the same build
  folder: `make -k targets` passes every item (flat timing in both modes:
  setup +18.6 ps at SS, hold +12.3 ps at SS and +3.3 ps at FF; clock offset
  of the partitions against the top +17.7 ps at SS and +7.8 ps at FF;
  routed utilization of the partition 47.48%; SLVT 0% and 1.55%; die
  aspect 1.500, channels 11.88 and 11.97 um; IR sum 1.656% VDD and 1.596%
  VSS; the view safe at SS and FF; every partition pin within its budget
  at SS and FF in both modes, `scan_in` at 512.9 ps against 585). The
  four-state run passes on both final netlists. `make -j2 views` builds
  the four hand-off sets on F13, E10 and S14 with every SDC check passing.
  The scan shift simulation passes: 12 chains of 1,866 flops, 0 of 256 bits
  wrong on each. The own checks of the changed design were not run on S14.
- CI (`.ci/run` with an empty HOME, 8 threads) passed in 631 s on a clone
  of d3540fe. The clone lay outside the project's folder, so its lock check
  found no lock to compare (N/A); `signoff lock` in the checkout passes.

## What is closed and what is open

Closed:
- Specification, interface note, design review table (DR1 to DR23, each with the case or run that covers it),
  bit-exact model with both guard windows, thirteen bench cases and a
  partition bench; RTL freeze.
- The acquisition mends after freeze (commit 45dea58, DR20 to DR23): fold
  frames 1 to F, fold entries paired with the secondary's own symbols, the
  track switch test on the new primary, and the +1 inhibit on the primaries
  alone. Each has a case segment that fails on the RTL before it, and
  `make formal-feed` proves the fold feed with the pairing (done, rules and
  reach pass; the bad task fails as it must).
- The top's `func` SDC holds `scan_en` low without a condition, as the
  partition's does, and the hand-off copies that line.
- The late change's frozen check excepts only the 20 flops of history stage
  31 and `tap_subtract`, and E10 signs off with it.
- DR19, the scan feed-throughs into `u_fold0`: the partition's `scan_in`
  `-max` budget of 585 ps (F12, F13) leaves more than 100 ps of setup on
  them, and the top's hold ECO now repairs their hold on extracted wires
  (the routes come out about 30 ps faster than the tree stage's global
  route estimates). S14 signs off with them (records
  `runs/s13_sync_feedthrough.rst` and `runs/s14_sync_acquisition.rst`).
- Interface and specification state eight outcomes that were open or wrong:
  the free output cycle for a status packet (once in nine cycles unless read
  responses fill them), a symbol cut short by a restart or reset, STATUS[5],
  the cycle of lock events, data beats across a restart, a packet entering
  stage O at a restart, a report in the cycle of a restart, and reports
  after the fourth fresh one.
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
- Release 1.1: `make signoff` from a clean checkout gives SIGNOFF PASS at
  both levels, closed and changed, and every own check passes (record
  `runs/release_1_1.rst`). It closes release 1.0's two misses, the
  partition's routed utilization and the view at SS.
- The late change: patch, afterpulse case (the frozen RTL fails it, as
  intended), layout ECO on F8 (E4) with 53 of 123 gates on spares, sign-off
  of both levels, and the changed instances (114 added, 225 removed, 11
  resized, 1 moved, 78 rewired; `runs/excerpts/e4_changed_instances.txt`;
  E3 on F6 in `runs/excerpts/e3_changed_instances.txt`).
- CI (`.ci/run`, which calls `make ci`) passed with an empty HOME in 718 s at
  8 threads on a clone of 0e21d01 (the partition's new `scan_in` budget
  included), beside a top routing run on the same machine; the later
  commits of this state change only the README and `runs/`.
- The top on F8 is signed off as S7 on main and as S8 in release 1.1, and
  so is each with the changed partition E4 (records `runs/s7_sync_on_f8.rst`
  and `runs/release_1_1.rst`).
- The hold ECO routes only the nets that it changes. Extraction had dropped
  the router's patches in the same session, so every kept wire broke the
  minimum area rule again (336,357 markers); it now runs in a session of its
  own (record `runs/f7_fold_clock_leaves.rst`).
- Mutant 95 at the top: `make formal` proves it equivalent at the ports of
  `sync_marker_fold` under the fold feed's rules, and proves that the top's
  feed keeps those rules for every input of the top (`sync_feed:rules`, with
  the fold's done pulse proved in `sync_feed:done`; record
  `runs/mutant_survivors.rst`).
- The partition's port budgets are set per port group from the top's side
  of each port in all four placements, a committed check compares every pin
  with them, and the top closes against budget views of the partition; the
  check passes on S7 and S10 and fails on S9 at SS (records
  `runs/port_budgets.rst`, `runs/s9_sync_on_f9.rst` and
  `runs/s10_sync_budget_views.rst`).
- The late change's route runs one attempt a session, and E6 gives SIGNOFF
  PASS for `ppm_fold_eco` (record `runs/f9_fold_budgets.rst`).
- The top's tree stage and global route repeat byte for byte from one input
  (record `runs/sync_repeat.rst`).
- The partition rebuilds by checksum from a clean checkout: C2's placement
  is F9's and its tree stage R3's, and placement repair, the tree stage and
  global route of both levels gave C2's databases in four runs each with
  other checkout paths and HOME (run R4). No stage calls
  `optimize_mirroring` any more.
- Both partition sign-offs pass from a clean checkout on the committed flow:
  F11 and E8 in run C2.
- The top on F9 is signed off as S12, closed and changed (SIGNOFF PASS for
  `ppm_sync` and `ppm_sync_eco`, 28 checks each), in the build of record,
  and every own check of the closed design passes on it.
- `make views` builds the four hand-off sets, with SDCs whose port budgets are
  written as numbers for each corner and which read in `sta` without the
  sign-off installation (`make views-bad` shows the check failing).

Open:
- S14 with F13 and E10 is signed off at both levels, closed and changed, in
  one build folder (a clone of 45dea58 with the flow of a0f5c16), not from
  a clean checkout. Release 1.2 is not declared: `signoff run --release`,
  the clean checkout at the release commit and the repeat of the top's tree
  stage are not run.
- A secondary at M = 32 to 128 that meets a +1 slip where two of its data
  beats end completes only the later one, so correlator B misses one data
  beat of that symbol (its marker counts there keep the values of the
  symbol before). This is the price of keeping the tracker moving (DR22);
  the slips case shows 4 such beats in 4,096 at M = 128 with both
  candidates on one tracker.
- Fold entries whose secondary is on another hypothesis take 0 once B's
  symbols drift more than two ahead or one behind the primary's (the
  energy case shows both). Such a B cannot win a takeover on its marker.
- The feed proof's reach covers no longer reach an SRAM entry of the fold,
  since frame 0 (at least 1,024 symbols) lies beyond the cover depth; they
  show the pairing's entries in frame 0 instead, and the bench shows the
  SRAM entries.
- The partition's view rule in make goes by date, so a fresh checkout over a
  copied build writes the views again (S14's clone did, from the same
  database). `designs/ppm_sync_eco.json` names `build/eco` paths, so `make
  eco-sim` runs only in the default build folder.
- Mutant 95 at the top is proved equivalent from the zero state in mode
  `func` only: a start from any state followed by the specification's reset,
  and shift mode, are not covered. Sign-off still lists it as a survivor
  (19 of 20 control mutants caught, against a bar of 70%).
- The late window ties a phase with the one before it when the first guard
  slot carries no afterpulse counts (DR17). That is the change as specified.
- Hold at FF on S8 is +1.3 ps in sign-off and in flat timing. The worst
  paths are three register-to-register paths at +1.3 ps, among them the scan
  hop from `u_corr_a.input_order[0]_reg` to
  `u_pipeline.g_aligner[0].u_aligner.current[0]_reg/SI` between clock leaves
  46 ps apart. The top's ECO repairs hold to a 3 ps margin on the wires
  before it routes every net again, and the final wires leave these paths
  below that margin. They were not repaired further.
- Hold at the top fell 12.5 ps from global route to extraction in S6. The
  loss is in the clock: on the worst paths the launch leaf arrives 7 to 10
  ps earlier and the capture leaf 1 to 4 ps later once extracted
  (`scripts/hold_clock_split.tcl`, record `runs/s6_sync_leaf_scan.rst`).
  The hold ECO on extracted wires covers it; the estimate is not corrected.
- The hold ECO routes only the changed nets in the partition, but its
  router still visits the whole level in each pass, so it saves only about
  a third of its time. At the top the rounds route only the changed nets
  and those that the router's stops name, but each DRT-1231 stop costs a
  session, and on S7 the stage took longer than routing every net. Hold at
  FF after it was +1.8 ps there, under the stage's own 3 ps margin: the
  capture leaf of the worst paths came out 0.9 to 1.6 ps slower after the
  route, which was not traced.
- F9's hold ECO was made with the stage of release 1.1. The committed
  stage leaves the partition's path as it was (F8's ECO run again gave its
  database byte for byte), but F9's ECO has not been run again with it.
- The hand-off sets are built on F13, E10 and S14 in S14's build folder
  (`make -j2 views`, every SDC check passing), not from a clean checkout.
  The integration note gives the budget check's worst figures on S14, but
  its tables of the partition's reference registers are still those of F9
  and E6.
- Release 1.2 is not declared. S12 with F9 and E6 is signed off at both
  levels, closed and changed, in the build of record, but main's flow no
  longer builds it. The second clean checkout (C2) signed off the partition
  and its late change (F11, E8); the top on them has not been signed off:
  with chain heads it failed equiv, rtl and structure (C2), and without
  them (S13) its ECO broke setup on the scan feed-throughs. The partition
  and its late change are now signed off again as F13 and E10 (F12's
  databases). Next: the top S14 through sign-off, closed and changed, `signoff
  run --release` on all four configurations, the top's new figures in
  `runs/signoff.csv` with `--record`, the hand-off sets (`make views`), and
  the clean checkout again at the release commit (about five hours).
- `ppm_sync_eco` on C2's changed top (the same chain heads) failed the same
  four checks: equiv, rtl, structure and record. The own checks of both
  designs on C2 ran after the failed sign-offs and are not used, since the
  top is to be built again.
- The second hold ECO pass at the top has run once (C2). Its first pass
  still buffers registers over the clock slew limit at their centroid when
  the driver swap is not enough (ten registers in C2), a clock change that
  its own hold repair sees only on estimated wires; the second pass repaired
  what that left (hold -5.7 ps to +3.2 ps at FF against the budget views).
- The budget views are stricter than the budget check on inputs by the
  clock spread at the partition pin past the common path (16.4 ps at SS and
  10.0 ps at FF on S9). S10's flow timing against them ends at setup -2.6 ps
  at SS and hold -2.6 ps at FF (`cfg_order[1]`), which the check passes with
  9.1 ps to spare.
- The budgets were set from figures counted from the sign-off reference.
  From the top's reference S7's inputs keep 12.1 to 15.8 ps of their 25 ps
  margin at SS, and `rep_data` 3.7 ps of its 15 ps `-min` margin. The
  budgets were not set again, since F9 is closed against them.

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
| `make targets` | own checks on the final levels: utilization, threshold flavours, outline, IR sum, partition view, flat timing, port budgets |
| `make targets-budgets`, `make targets-budgets-tight` | the top's side of every partition port against the partition's budgets, and the same check on a budget set too tight, which must fail |
| `make flat-excerpts` | copy the flat timing excerpts of one design into `runs/excerpts/` |
| `make checksums` | md5 of every stage database, to compare rebuilds stage by stage |
| `make formal` | proofs that the surviving mutants change no output: the partition's two, and mutant 95 with the top's feed rules |
| `make eco-rtl`, `make eco-sim` | the late change's patched RTL and its bench runs |
| `make fold-eco-late fold-eco-late-views` | the late change as an ECO on the closed partition |
| `make sync-eco-late` | the top's GDS with the changed partition |
| `make -k signoff` | every level from a clean checkout to GDS, the late change, sign-off and the own checks |
| `make views` | hand-off views of both levels, closed and changed, under `build/views/` |

The test command is `make ci`.
