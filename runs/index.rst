Implementation runs
===================

One row a run that reached a stage and decided something. Slack is at SS in
mode ``func`` with 27 ps uncertainty and 5% OCV. Placement figures use
placement parasitics and an ideal clock. Area is the core's utilization, or
the die for the top.

.. list-table::
   :header-rows: 1
   :widths: 8 10 16 8 9 8 9 6 16

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - F1
     - ppm_fold
     - detailed placement
     - +37.7
     - 0
     - +10.9
     - not run
     - not run
     - 46.7% of 118.26 x 98.55 um
   * - S1
     - ppm_sync
     - detailed placement
     - -266.1
     - -57,200
     - +13.6
     - not run
     - not run
     - die 326.43 x 217.62 um
   * - S2
     - ppm_sync
     - detailed placement
     - -16.9
     - -46.3
     - +12.4
     - not run
     - not run
     - die 326.43 x 217.62 um
   * - F2
     - ppm_fold
     - routed, sign-off
     - +27.8
     - 0
     - +4.2 (FF)
     - 0
     - 0
     - 49.2% with taps
   * - F3
     - ppm_fold
     - routed, sign-off
     - +24.8
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 49.2% with taps
   * - S3
     - ppm_sync
     - detailed route (slack at global route)
     - +25.2
     - 0
     - +5.0
     - 0
     - 0
     - die 326.43 x 217.62 um

   * - F4
     - ppm_fold
     - routed, hold ECO, sign-off
     - +27.1
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 46.7% placed of 118.206 x 98.550 um

   * - S4
     - ppm_sync
     - routed, hold ECO, sign-off
     - +29.2
     - 0
     - +2.8 (FF)
     - 0
     - 0
     - die 326.430 x 217.620 um
   * - F5
     - ppm_fold
     - routed, hold ECO, sign-off failed (port buffers)
     - +20.6
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 48.38% routed
   * - F6
     - ppm_fold
     - routed, hold ECO, sign-off
     - +28.5
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 48.38% routed
   * - S5
     - ppm_sync
     - routed, sign-off (hold ECO added nothing)
     - +31.8
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - die 326.430 x 217.620 um
   * - E3
     - ppm_fold, late change
     - ECO on F6, routed, sign-off
     - +27.6
     - 0
     - +11.0 (FF)
     - 0
     - 0
     - 48.25% routed
   * - S6
     - ppm_sync
     - routed, hold and slew ECO, sign-off
     - +14.5
     - 0
     - +2.4 (FF)
     - 0
     - 0
     - die 326.430 x 217.620 um
   * - F7
     - ppm_fold
     - routed, incremental hold ECO; sign-off's clocks check failed (77 ps at TT)
     - +19.7
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 47.50% routed
   * - F8
     - ppm_fold
     - routed, incremental hold ECO, sign-off
     - +20.8
     - 0
     - +12.1 (FF)
     - 0
     - 0
     - 47.63% routed
   * - E4
     - ppm_fold, late change
     - ECO on F8, routed, sign-off
     - +20.4
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 47.50% routed
   * - S7
     - ppm_sync
     - routed, hold ECO (every signal net routed again in a session of its own), sign-off
     - +34.1
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - die 326.430 x 217.620 um
   * - S8
     - ppm_sync
     - S7's inputs and flow from the clean checkout of release 1.1: routed, hold ECO, sign-off
     - +34.8
     - 0
     - +1.3 (FF)
     - 0
     - 0
     - die 326.430 x 217.620 um
   * - F9
     - ppm_fold
     - against the port budgets of B1: routed, hold ECO (every net routed again), sign-off
     - +28.9
     - 0
     - +2.7 (FF)
     - 0
     - 0
     - 47.46% routed
   * - E5
     - ppm_fold, late change
     - ECO on F9: routing stopped at 264 markers (failed)
     - not run
     - not run
     - not run
     - not run
     - 264
     - not run
   * - E6
     - ppm_fold, late change
     - ECO on F9, one route a session: DRT-1231 in the first, clean in the second; sign-off
     - +27.7
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 4,107.8 um2 of cells
   * - S9
     - ppm_sync
     - on F9: routed, hold ECO in three rounds, sign-off (budget check fails at SS)
     - +31.6
     - 0
     - +4.0 (FF)
     - 0
     - 0
     - die 326.430 x 217.620 um
   * - S10
     - ppm_sync
     - on F9, closed against the budget views: routed, hold ECO in three rounds, sign-off fails clock slew
     - +0.5
     - 0
     - +1.8 (FF)
     - 0
     - 0
     - die 326.430 x 217.620 um
   * - S11
     - ppm_sync
     - S10's routed database, hold ECO with the clock slew repair: sign-off fails hold at FF
     - +0.5
     - 0
     - -10.5 (FF)
     - 0
     - 0
     - die 326.430 x 217.620 um
   * - S12
     - ppm_sync
     - on F9, closed against the budget views, long leaves buffered in the tree stage: routed, hold ECO in three rounds, SIGNOFF PASS
     - +6.1
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - die 326.430 x 217.620 um
   * - F10
     - ppm_fold
     - clean checkout of eda05c2 (run C1): the tree stage parts from F9 in buffer order; SIGNOFF PASS
     - +25.5
     - 0
     - +1.7 (FF)
     - 0
     - 0
     - 4,123.7 um2 of cells
   * - E7
     - ppm_fold, late change
     - ECO on F10 (run C1): SIGNOFF PASS
     - +25.3
     - 0
     - +1.9 (FF)
     - 0
     - 0
     - 4,107.8 um2 of cells
   * - C1
     - ppm_sync
     - clean checkout of eda05c2, on F10: stopped by the flow at global route (failed)
     - -24.3
     - not read
     - -7.1 (FF)
     - 0
     - not run
     - die 326.430 x 217.620 um

   * - T1
     - ppm_sync
     - scratch, on F10 from C1's placement, chain heads: routed, hold ECO with the centroid clock buffer (failed)
     - -9.9
     - not read
     - -27.1 (FF)
     - 0
     - 0
     - die 326.430 x 217.620 um
   * - T1b
     - ppm_sync
     - T1's routed database, threshold swaps for setup and the clock leaf, then the hold ECO (clock gate at 78.5 ps of slew)
     - +22.4
     - 0
     - -2.7 (FF, budget view)
     - 0
     - 0
     - die 326.430 x 217.620 um
   * - T2
     - ppm_sync
     - T1's scanned placement, long leaves split: global route
     - +7.1
     - 0
     - +6.3 (FF)
     - 0
     - not run
     - die 326.430 x 217.620 um

   * - F11
     - ppm_fold
     - clean checkout (run C2): placement F9's, tree stage R3's; SIGNOFF PASS
     - +23.9
     - 0
     - +3.4 (FF)
     - 0
     - 0
     - 4,123.2 um2 of cells
   * - E8
     - ppm_fold, late change
     - ECO on F11 (run C2): SIGNOFF PASS
     - +23.6
     - 0
     - +3.2 (FF)
     - 0
     - 0
     - 4,107.2 um2 of cells
   * - C2
     - ppm_sync
     - clean checkout, on F11, chain heads, two hold ECO passes: routed; sign-off failed (equiv, rtl, structure from the heads; record)
     - +33.7
     - 0
     - +3.2 (FF)
     - 0
     - 0
     - die 326.430 x 217.620 um
   * - T3
     - ppm_sync
     - C2's placement without the chain heads: stopped by the flow at global route (hold on scan_in[0])
     - +5.0
     - 0
     - -4.5 (SS)
     - 0
     - not run
     - die 326.430 x 217.620 um
   * - T4
     - ppm_sync
     - C2's scanned placement, the scan feed-throughs balanced in the tree stage in passes, mode func (try h): global route
     - -4.7
     - not read
     - +10.0
     - 0
     - not run
     - die 326.430 x 217.620 um
   * - T4-i
     - ppm_sync
     - as T4, the step taking both modes: stopped by the flow at global route (setup on scan_in[1])
     - -32.5
     - not read
     - +10.0
     - 0
     - not run
     - die 326.430 x 217.620 um
   * - F12
     - ppm_fold
     - scan_in -max 585 (commit 7110903), from a clean clone: SIGNOFF PASS
     - +29.6
     - 0
     - +7.7
     - 0
     - 0
     - 4,126.6 um2 of cells
   * - T5
     - ppm_sync
     - C2's scanned placement on F12's views: global route
     - +0.2
     - not read
     - +10.0
     - 0
     - not run
     - die 326.430 x 217.620 um
   * - S13
     - ppm_sync
     - on F11 in C2's clone at 7013c19, T4-h's databases through global route; stopped after the first hold ECO pass, whose mode-shift repair buffered the scan inputs (setup -63.8 ps on extracted wires)
     - -63.8
     - not read
     - -3.4 (func, before the ECO)
     - 0
     - 0
     - die 326.430 x 217.620 um
   * - F13
     - ppm_fold
     - main at d3540fe on a new machine, F12's databases by checksum through global route: SIGNOFF PASS (29 checks)
     - +29.6
     - 0
     - +7.7
     - 0
     - 0
     - 4,126.6 um2 of cells
   * - E10
     - ppm_fold_eco
     - the late change on F13, frozen check narrowed to history stage 31: SIGNOFF PASS (30 checks)
     - +29.6
     - 0
     - +7.6
     - 0
     - 0
     - 4,110.6 um2 of cells
   * - S14
     - ppm_sync
     - the top at 45dea58 (acquisition mends) on F13, hold ECO with the scan feed-throughs released (a0f5c16): SIGNOFF PASS for ppm_sync and ppm_sync_eco (29 checks each) once the partition's own runs were in the same build folder
     - +18.6
     - 0
     - +3.3 (FF)
     - 0
     - 0
     - die 326.430 x 217.620 um
   * - S15
     - ppm_sync
     - the top at 0929ea5 (secondary's symbol start, DR24) on F13: SIGNOFF PASS with ``--release`` for ppm_sync and ppm_sync_eco (30 checks each); a clean checkout of 0929ea5 gave the same placement, tree stage and global route databases by md5
     - +12.7
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - die 326.430 x 217.620 um

Records:

* ``f1_fold_place.rst``: first placement of the partition.
* ``s1_sync_place.rst``: first placement of the top, port paths through the beat acceptance.
* ``s2_sync_port_stage.rst``: stage P and the picker compares, -266 to -17 ps.
* ``f2_fold_routed.rst``: partition routed, SRAM clock taps, R180 SRAMs, sign-off.
  Run F3 is the same build with a 10 ps hold margin at global route (8 ps
  before), which moved FF hold from +4.2 to +4.8 ps and setup from +27.8 to
  +24.8 ps; sign-off then gave SIGNOFF OPEN with only ``rtl`` open.
* ``s3_sync_back_end.rst``: the top's own clock trunk, channel density and global route.
* ``f4_fold_freeze.rst``: the partition at RTL freeze, the tree walk past dummy loads and the
  hold ECO after routing.
* ``s4_sync_signoff.rst``: the first sign-off of the routed top (GDS merge, slew, hold), flat
  timing and the derated partition view, and the final top.
* ``excerpts/``: short excerpts of sign-off reports and flat timing runs, each naming its run.
* ``flat_joined.rst``: flat timing on one SPEF joined at the partition ports, the coupling
  capacitance fault of the first joiner and the second read that left port nets bare.
* ``s7_sync_on_f8.rst`` (run S7): the top on F8, the tries on its hold ECO (routing only the changed
  nets left 28 markers), the ECO routing every signal net in a session of its own, sign-off.
* ``f7_fold_clock_leaves.rst`` (runs F7, F8, E4): smaller clock trees judged at global route, leaves of 32
  failing sign-off's clock slew, split leaves, and the hold ECO routing only the nets it changes.
* ``f5_fold_spread.rst``: wider placement spread and smaller clock buffers judged at global
  route and dropped, and the refused incremental routing of the hold ECO.
* ``view_accuracy.rst`` (run V1): the partition's Liberty view against the flat partition, and the
  view written with early and late arcs and input checks over slew.
* ``late_change_rtl.rst`` (run L1): the late change as an RTL patch, the afterpulse case on the
  frozen and the changed RTL, and the function checks of the changed design.
* ``f5_fold_scan_order.rst`` (runs F5, F6): hold buffers by class, scan chains stitched by clock
  leaf after the tree, SRAMs clocked 100 ps ahead, and the port buffer that F5 lost.
* ``mutant_survivors.rst``: proofs of the partition's two surviving mutants (``make formal``),
  the top's ``write_pending`` survivor, and the release figures of the function checks.
* ``late_change_eco.rst`` (runs E1, E2): the late change carried into the closed partition of F4 on
  spares and new cells, routed on the touched nets only.
* ``s5_sync_rebuild.rst`` (run S5 and its trial on F5): the top balanced on the partition's mean
  register arrival, the 20 ps hold margin and what it cost, and the hold ECO's no-cell fix.
* ``late_change_eco.rst`` also holds run E3, the late change on F6, and the changed top's
  sign-off is in ``excerpts/s5e_ppm_sync_eco_signoff.txt``.
* ``view_accuracy.rst`` also holds run V2, the view's input checks raised by the interpolation miss at
  each interval's middle.
* ``s6_sync_leaf_scan.rst`` (run S6): the top's chains stitched by clock leaf after its tree, the hold
  margin back at 10 ps, and the hold ECO in both modes with a slew repair on extracted wires.
* ``release_1_1.rst`` (run S8): ``make -k -j2 signoff`` on a clean checkout of 28f5dcf, the partition
  byte for byte as F8, the top's tree stage not repeating exactly, every sign-off and own check, and
  ``excerpts/clean_release_1.1.txt``.
* ``excerpts/clean_86a594a.txt``: ``make -k signoff`` on a clean checkout of 86a594a, and
  ``excerpts/clean_release_1.0.txt`` the late-change part in the same checkout at 8ed2cf2, the
  release 1.0 commit.
* ``port_budgets.rst`` (runs B1, B2): the top's side of every partition port in the four placements,
  the budgets set from it per port group, their check, and the reference register's arrival as the top
  clocks it, without the partition's port driver (B2).
* ``sync_repeat.rst`` (run R1): the two address orders that made the top's tree stage part between
  builds, and four identical rebuilds through global route.
* ``f9_fold_budgets.rst`` (runs F9, E5, E6): the partition closed against the new budgets and signed
  off, the late change on it, whose route stopped at 264 markers with two routes in one session (E5),
  and clean with one route a session (E6).
* ``s9_sync_on_f9.rst`` (run S9): the top on F9, its hold ECO in three rounds.
* ``s10_sync_budget_views.rst`` (runs S10, S11, S12): the top closed against the partition's budget views,
  its budget check, the long clock leaves that failed sign-off's clock slew, and their repair in the
  hold ECO, which moved the aligners' hold (S11), and the top with the long leaves buffered in its
  tree stage, signed off (S12).
* ``clean_1_2.rst`` (runs C1, F10, E7, R2, R3): the first clean checkout for release 1.2, the stage
  checksums against F9 and S12, the partition's tree stage making its repair buffers in another order,
  and the top stopped at global route on the new partition.
* ``t1_sync_scan_heads.rst`` (runs T1, T1b, T2, R4): the top's chains started at a channel flop beside the
  first partition (DR19), setup repaired by threshold swaps on extracted wires, the clock leaf over the
  slew limit swapped instead of buffered, long leaves split by reach, and the partition's stages through
  global route repeated in four surroundings.
* ``clean_1_2_c2.rst`` (runs C2, F11, E8, T3): the second clean checkout for release 1.2, in parts with the
  clone moved forward between them, both partition sign-offs passing, the top's sign-off failing on the
  chain heads, and the top without them stopped at global route.
* ``s13_sync_feedthrough.rst`` (runs T4, S13, F12, T5): the scan feed-throughs into ``u_fold0`` balanced in the
  top's tree stage (DR19), the SDC read again after the tree's balance, the top built again on F11 in
  C2's clone, the partition on the wider scan_in budget (F12), and the top's global route on it (T5).
* ``s14_sync_acquisition.rst``: F13, E10 and S14, both levels after the acquisition mends; the scan
  feed-throughs released to the top's hold ECO.
* ``s15_sync_symbol_start.rst``: S15, the top after the secondary's symbol start (DR24), signed off at both
  levels with F13 and E10 under the release bars; the changed top's RTL copy made again before its sign-off.
