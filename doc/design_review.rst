Design review
=============

The plan was reviewed against the requirements before design work started.
Each finding below has a failing case that can be worked through by hand, the
fix that is now in the specification, and the bench run or check that shows
it. Bench runs are named as the bench runs them (plusargs ``+case=NAME``).
Findings DR12 to DR16 were found later, against the same plan, and are handled
in the same way. DR17 was found when the late change (the guard window that
skips its first slot) was worked through before its ECO. DR18 was found when
the top's side of every partition port was measured after closure, DR19
when a clean checkout stopped the top at global route. DR20 to DR24 were
found when the acquisition rules were worked through against the
specification's own claims after RTL freeze, and each was fixed in the RTL,
the model and the specification together.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - M = 16, phase 5. Beat *k* has base 0 and a -1 slip gives beat *k* + 1
       base 15. One rotation for the two-beat window repeats bin 15 and loses
       bin 0. With +1, a guard bin is sent as data.
     - serious
     - Each source beat is placed by its own base. A skipped position is sent
       as 0 and a position sampled twice as the saturated sum.
     - case=slips
   * - DR2
     - After power-up, scan, reset or a change from M = 16 to M = 128 with
       W = 12, the first window pass sums eleven frames never written since the
       restart, and the first fold adds onto old SRAM contents.
     - serious
     - The partition counts frames written since reset or restart and reports
       only once W exist. The first frame of every fold writes without reading.
     - case=reset, case=restart (M = 16 with W = 12, then M = 128 with W = 2,
       see the specification's bench runs), gate simulation from random starts
   * - DR3
     - M = 128, N = 4,096, W = 12 gives E up to 23,592,960. A 16-bit E
       saturates, and four 16-bit words cannot carry two energies and two
       phases.
     - serious
     - 25-bit energies in five 16-bit report words.
     - case=energy
   * - DR4
     - M = 128, locked. A new winner 16 slots later changes the rotation at the
       next beat, so one symbol has nine data beats between symbol flags.
     - serious
     - The picker is frozen during a fold and while locked. A new alignment
       takes effect only when the old primary is between symbols, and each
       aligner sends nothing until its own data beat 0.
     - case=takeover
   * - DR5
     - C(n) reaches 240, so two frames of a strong marker saturate an 8-bit
       sum, and at M = 16 with full counts many offsets tie at 255.
     - serious
     - FOLD_SHIFT scales each correlation, chosen with F so that
       F x (240 >> shift) stays within 255 for bright pulses.
     - case=fold (F = 16, FOLD_SHIFT = 4)
   * - DR6
     - The fold SRAM draws 9 mW on 2,793 um\ :sup:`2`. Point feeds give about
       6% drop against a 2% top share.
     - serious
     - Shares of 2.4% (top) and 0.6% (partition). A VDD and VSS bump pair sits
       over the fold SRAM, and bumps are given to sign-off as pads.
     - sign-off ir at both levels
   * - DR7
     - 4,096 needs 13 bits and the 12-bit field held 0.
     - minor
     - FRAME_LEN carries N - 1.
     - case=frame4096
   * - DR8
     - N = 1,025 at M = 16 closes words 63 and 64 on consecutive symbols, and
       a symbol arrives every 1.25 cycles, before a three-cycle
       read-modify-write of one buffer ends.
     - minor
     - Two 256-bit word buffers and a pipelined read-modify-write.
     - case=wrap1025
   * - DR9
     - A read request between two slot beats became the window's previous
       beat and its bits were sent as data.
     - minor
     - The aligner keeps the last slot beat across gaps and control beats.
     - case=control
   * - DR10
     - Eight partition chains gave top chains of 1,880 flops against 650.
     - minor
     - Twelve chains per partition, each top chain threading one chain of
       every partition and a twelfth of the top's flops.
     - scan shift simulation (chain lengths)
   * - DR11
     - 2 x 120 + 12 + 60 = 312 and 2 x 98 + 12 = 208 left no die margin, and a
       30 um pin window put pins against partition faces.
     - minor
     - 2 um margin and west pins within 5 um of the channel centre line.
     - floorplan check script
   * - DR12
     - F = 16 shifts each C by 4. Single-photon marker pulses with one missed
       detection give C = 15, which adds 0 in every frame, so the true offset
       ties with empty ones.
     - serious
     - FOLD_SHIFT is its own register (0 to 4, default 0), independent of F,
       and fold sums saturate at 255.
     - case=fold (weak marker, FOLD_SHIFT = 0)
   * - DR13
     - M = 32, phase 0. Beat *k* has base 39 and a +1 slip skips bin 15, so
       beat *k* + 1 completes two data beats. With -1, beat *k* looks complete
       before the second sample of bin 15 arrives, and a gap hides the next
       beat.
     - serious
     - Slips are computed one beat ahead, a data beat completes on its last
       real sample, and a +1 slip that would complete two data beats in one
       beat is inhibited.
     - case=slips
   * - DR14
     - The picker is frozen while locked and a rate write restarts, so the
       phase cannot follow drift. Symbols are cut one slot wrong until lock is
       lost, again and again.
     - serious
     - While locked, the primary follows one-slot steps of its partition's
       reported phase between symbols, keeping lock and frame count, also
       across the wrap between L - 1 and 0.
     - case=lock
   * - DR15
     - The marker is one slot after the least-energy phase. B takes over, the
       picker is released before the new fold and switches back to A, and lock
       is never reached.
     - serious
     - A takeover swaps the candidates and keeps the picker frozen through the
       new fold until it locks or fails.
     - case=takeover
   * - DR16
     - Locked at phase *p*, a short fade drops lock. The picker chooses *p*
       again, which is no new alignment, so no fold runs and lock never
       returns.
     - serious
     - Every pick after a lost lock starts a new fold, even with the same
       winner and phase.
     - case=lock
   * - DR17
     - Late change, M = 16, true phase *p*. The windows of *p* and *p* - 1
       both lie wholly in the guard, since the new window skips the first
       guard slot. With no afterpulse counts in that slot the two energies
       tie on background alone, and the pick can land one slot early (the
       workload stream, replayed under the new window, moved partition 2's
       best phase from 2 to 1).
     - serious
     - None in the design: the new window is the link team's, and it
       separates *p* from *p* - 1 only by the afterpulse counts it is meant
       to skip. The specification's late change section states the
       condition. A wrong first pick is still corrected by the takeover,
       at the cost of F frames.
     - case=afterpulse on the changed and the frozen RTL, and every case
       replayed under the new window (run L1)
   * - DR18
     - First budgets, 450 ps and 0 after the partition's reference register
       for every port. The top's capturing registers sit up to 57 ps (SS)
       later in the clock than that reference allows for, so a partition
       output held only 0 ps past it misses hold at the top, and
       ``scan_in`` of ``u_fold0`` arrives 459 ps after it at SS (runs S7 and
       S8). The top's hold ECO had to add delay behind the partition
       outputs, and no check compared the top with the budgets.
     - moderate
     - Budgets per port group, measured on the routed top in all four
       placements at SS and FF in both modes, with 25 ps on -max and 15 ps
       on -min. The partition is closed against them, and the top against
       budget views in which each pin is bounded by its budget. The check
       counts from the reference register as the top clocks it, with no
       port driver (run B2).
     - ``make targets-budgets``: passes on S12 with F9 in all four
       placements at SS and FF in both modes; not yet run on a released
       design (release 1.2 is not declared)
   * - DR19
     - Top chain *i* runs from ``scan_in[i]`` on the west edge straight into
       ``u_fold0``'s ``scan_in[i]``, about 100 um east along the channel: a
       feed-through timed between the top's input budget and the
       partition's input budget, which leaves a window of about 11 ps at SS
       for the wire and its buffers. Setup and hold repair fought over it,
       and on C1's partition the top stopped at global route (setup -24.3 ps
       at SS on ``scan_in[7]``, hold -3.4 ps at FF on ``scan_in[8]``).
     - serious
     - Closed by S14. A first fix started each chain at a top flop beside
       ``u_fold0``'s scan input (run T1). It closed timing, but it changes
       the connection that the RTL makes (``u_fold0.scan_in`` is the port),
       and sign-off's equivalence, RTL and structure checks failed on it
       (run C2); it was taken out. The tree stage now balances each scan
       input's chain, keeping the port's connection: the hold buffers ahead
       of the port buffer come out, the port buffer gets the cell that
       leaves the most slack on the worse side, a delay cell goes ahead of
       it where hold is short, in passes on a fresh global route until a
       pass moves no cell; the chain is dont_touch until the ECO on
       extracted wires (``flow/ppm_sync/feedthrough.tcl``). S13 passed
       global route with it (setup -4.7 ps, hold +10.0 ps), but its hold
       ECO in mode shift buffered the chains against func setup (-63.8 ps),
       and once routed the inputs had moved by up to 14 ps against a window
       of 12 to 16 ps between func setup and shift hold. With both modes
       in the step, global route read -32.5 ps on an input that the step
       had left at +5.5 ps (T4-i): the routes move too much for a balance.
       The window is narrow only against the ``scan_in`` budgets; the
       partition's own view leaves about 230 ps more setup and 46 ps more
       hold room at the pin. The ``scan_in`` ``-max`` budget is now 585
       ps: the partition on it (F12) signs off, and the top's global route
       on it (T5) reads no scan input among its worst paths. Once routed,
       the feed-throughs came out about 30 ps faster than the global route
       estimate (S14: hold -27.4 ps, setup +146.4 ps at SS on
       ``scan_in[5]``), so the ECO on extracted wires now releases the
       chains, cells and nets, to its hold repair. S14 on F13 (F12's
       databases) signs off with them.
     - run C2 (the failing sign-off); the top's global route on C2's
       partition without the heads (run T3); runs T4, S13, F12 and T5;
       S14's sign-off
   * - DR20
     - Reset values (F = 1). The acquire clear empties both correlators, so in
       frame 0 of the fold C(*n*) for *n* < 15 sums only *n* + 1 marker
       symbols. On the fold case's last segment (a marker ending at fold
       offset 1) the previous RTL locked at offset 713.
     - serious
     - The fold covers frames 1 to F of the symbol count, and frame 0 only
       fills the correlators.
     - case=fold (F = 1, lock at offset 1)
   * - DR21
     - M = 16, locked, a +1 track step. The switch test looked at the old
       primary alone, so the switch could fall on the old primary's first
       guard slot (rel 16), where the new primary's rel is 15 and the beat
       completes data beat 0 of the symbol just sent. The symbol left twice
       and ``out_cw`` fell a symbol early from then on.
     - serious
     - A track switch also needs the new primary's rel\ :sub:`k` in S.
     - case=lock (+1 step at M = 16 with the switch steered to rel 16)
   * - DR22
     - M = 128, A and B on tracker 0 with phases 64 slots apart. rel mod 16
       changes only with a slip, and the two alignments between them blocked
       all ten beat positions of the +1 inhibit. On the slips case's last
       segment the previous rules give 12 of the rate's 64 slips in 4,096
       beats (model).
     - serious
     - Only the primaries inhibit a +1 slip. The secondary completes the
       later of two data beats, and correlator B misses the earlier one.
     - case=slips (64 of 64 slips over 4,096 beats, 4 double completions)
   * - DR23
     - M = 16, A = (0, 8) one slot early and B = (0, 9). When A's symbol *n*
       ends in lane 15, B's ends in lane 0 of the next beat and pulses a
       cycle later, so fold entry *n* took C\ :sub:`B`\ (*n* - 1) and the
       marker's value never entered B's fold. On the takeover case's last
       segment the previous pairing gave B a peak of 76 instead of 255, and
       no takeover followed.
     - serious
     - Fold entry *s* takes B's correlation of B's own symbol *s*, paired by
       count from the acquire clear with one held A pulse and the last two B
       values. Only a secondary on another hypothesis can miss its pairing,
       and those entries take 0.
     - case=takeover (B's sum 255, takeover, lock at phase 9); case=energy
       (both fallbacks); ``make formal-feed`` (the fold feed keeps its rules
       with the pairing)
   * - DR24
     - M = 32, A = (0, 26) and B = (0, 27) on one hypothesis at 2\ :sup:`-6`
       slot per beat. The acquire switch beat has a +1 slip and B's rel 15,
       so it passes the ends of B's data beats 0 and 1 and completes data
       beat 1 while B waits for its symbol start. That symbol was never sent,
       the pairing counted B from the next one, and every fold entry *s* took
       B's symbol *s* + 1: B's marker end summed at offset 158 instead of
       159.
     - serious
     - A beat that passes the end of data beat 0 starts the symbol, also
       where it completes data beat 1. Correlator B then misses data beat 0
       of that symbol, as it misses the earlier data beat of any double
       completion.
     - case=fold (last segment: B's sum 255 at offset 159, no entry at 0,
       takeover, lock at phase 27)
