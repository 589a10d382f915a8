Mutant survivors at RTL freeze, and the release bars
====================================================

We ran the function checks of both levels on the frozen RTL with
``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants -j 4``.
Each level passes its bars, but three mutants survived, and they had been
judged equivalent without a proof. Each now has a proof under ``make formal``,
or is listed below as open.

The sign-off command refuses ``--release`` together with ``--only``::

    SIGNOFF ERROR: a release runs every check: drop --only

A full release run reads every routed database, so we did not start one. The
release figures below come from two sources that agree. The normal run states
them in its notes, and a copy of the partition's configuration without its
``[[extra_bench]]`` (kept in the build folder, not committed) gave the same
survivors under ``--only``. The top has no extra bench, so its release figures
are those of the normal run.

Survivors
---------

======  ========  =======  ====================================================================
level   draw      number   mutant, as the report gives it
======  ========  =======  ====================================================================
fold    all       32       ``fold_window_sequencer.sv:85``: ``reading`` stuck at 1 as the
                           condition of ``if (chunk_done)``, in the logic of ``step``
fold    control   97       ``fold_window_sequencer.sv:60``: bit 1 of the value after
                           ``if (clear)`` inverted, in the logic of ``drain`` (mux output)
fold    all       24       ``fold_frame_control.sv:159``: bit 11 of the constant after
                           ``else if (report_window)`` inverted, in the logic of ``rep_data``
                           (release only, the partition bench catches it)
sync    control   95       ``sync_marker_fold.sv:206``: ``write_request`` stuck at 1 in
                           ``read_request && write_request``, in the logic of ``write_pending``
======  ========  =======  ====================================================================

Mutant 32 lets ``step`` count while no window pass runs. Mutant 97 flips bit 1
of the drain counter's next value in every cycle, so the counter no longer
settles at 0. Only ``busy`` reads the counter, and ``busy`` only enables the
frame engine's clock gate. Mutant 24 puts 0x0800 on ``rep_data`` between
reports. Mutant 95 follows every fold SRAM read with a write of the held write
register.

Proofs
------

Each proof reads the design and a copy of it with the mutant, in which the
changed module and every module above it get the suffix ``_mutant``.
``formal/mutate.py`` writes the copy from the RTL inside the SBY run, by text
edits that must each match exactly once. The edits follow the mutated netlist
that the command writes, where bit N of ``_1817_`` switches mutant N on::

    assign _1685_ = _1095_ | _1817_[32];              // reading, for step alone
    assign _1373_ = _1685_ ? _1365_ : _1097_;         // step + 1 or 0, else step
    _1089_ <= { _1409_[4:2], _1757_, _1409_[0] };     // drain after the clear mux
    assign _1757_ = _1409_[1] ^ _1817_[97];

A harness instantiates both copies on the same inputs and compares the
outputs of the design: ``rep_valid``, ``rep_data`` and ``scan_out`` of the
partition. Both copies start from zeros, as the sign-off's own proofs do.

Three steps keep the partition's proofs small:

* The accumulator groups and the ring SRAMs are black boxes. Their outputs
  become free values that both copies share, which holds while their inputs
  agree, and the harness asserts that they do. The SRAM pins are compared
  only while the macro is enabled, and the write data only on a write.
* ``formal/ungate.py`` turns every flip-flop behind an ICG cell into one with
  a clock enable, so that a single clock remains and k-induction needs no
  multiclock model. The ICG's latch passes the enable of the cycle before the
  edge, which is the enable that the flip-flop samples.
* The harness asserts register equality across the copies as the induction
  invariant. Where a mutant can load a register with another value, it is
  compared only where it is used: ``step`` while reading, a tag stage while it
  carries a read, read data under a valid sum, a held sum while it is valid,
  and the search taps while they are valid.

Mutant 97 needed two runs. The ``drain_control`` task (``abc pdr``) proves
that the two drain counters keep to the pairs that the mutant can reach (53
from zeros, listed in the harness), that the mutant's engine clock runs
whenever the design's does, and that the design's pipeline is empty whenever
its engine clock stops. The
``drain`` task (k-induction) assumes these facts and proves the outputs
equal.

Mutant 24 is not equivalent at the partition's ports, since the Report section
of the Interface of the PPM synchronizer requires ``rep_data`` to be 0 while
``rep_valid`` is low. The partition bench checks this in every cycle. The top
reads ``rep_data`` only in ``sync_report``, and the ``rep_idle`` task proves that
the collector's outputs do not depend on ``rep_data`` while ``rep_valid`` is
low. No top-level bench can therefore catch it.

The k-induction runs use ``smtbmc z3`` at depth 3, because the window sums
and the guard energies are wide adders. Each proof also ran on a bad input,
a change that does reach a compared signal, and failed with a trace. The bad
input of ``step`` and ``drain`` adds the change of mutant 24 to the mutant, and
that of ``drain_control`` ends the drain after 8 cycles.

=========================  ======================  ======  ==================================================
task                       engine                  time    result
=========================  ======================  ======  ==================================================
fold step                  smtbmc z3, k-induction  224 s   PASS, temporal induction successful
fold drain_control         abc pdr                 78 s    PASS, property proved
fold drain                 smtbmc z3, k-induction  144 s   PASS, temporal induction successful
report rep_idle            smtbmc z3, k-induction  < 1 s   PASS, temporal induction successful
fold step_bad              smtbmc z3, BMC          7 s     FAIL, ``rep_data`` differs in step 2
fold drain_control_bad     abc bmc3                5 s     FAIL, drain pair at the first pass start, step 26
fold drain_bad             smtbmc z3, BMC          7 s     FAIL, ``rep_data`` differs in step 2
report rep_idle_bad        smtbmc z3, BMC          < 1 s   FAIL, report words differ in step 2
sync_marker pending        smtbmc z3, k-induction  36 s    PASS, successful proof by k-induction
sync_marker pending_reach  smtbmc z3, cover        37 s    PASS, all three covers reached
sync_marker pending_bad    smtbmc z3, BMC          4 s     FAIL, port address differs in step 6
sync_feed done             smtbmc z3, k-induction  < 1 s   PASS, successful proof by k-induction
sync_feed rules            smtbmc z3, k-induction  9 s     PASS, successful proof by k-induction
sync_feed rules_reach      smtbmc z3, cover        38 s    PASS, all five covers reached
sync_feed done_bad         smtbmc z3, BMC          < 1 s   FAIL, done pulse differs in step 7
sync_feed rules_bad        smtbmc z3, BMC          6 s     FAIL, entry order broken in step 16
=========================  ======================  ======  ==================================================

The times are from ``make formal`` and ``make formal-bad`` with
``BUILD=build/mut_dev`` at 2 jobs, for the ``sync_marker`` tasks with
``BUILD=build/m95_dev`` and for the ``sync_feed`` tasks with
``BUILD=build/m95_top_dev``. The two make targets run the tasks in turn and
fail on any status other than the expected one. The ``sync_marker`` and
``sync_feed`` tasks are described in the last section.

Figures
-------

The sign-off figures did not change, since no RTL, bench or case changed. The
proofs change how the survivors stand.

========  =========  ======================  ==========================  ==========================
level     run        coverage (lines, br.)   mutants, all                mutants, control
========  =========  ======================  ==========================  ==========================
fold      normal     100%, 100%              29 of 30, 32 proved         19 of 20, 97 proved
fold      release    100%, 100%              28 of 30, 32 proved,        19 of 20, 97 proved
                                             24 not equivalent
sync      normal     99.65%, 99.28%          30 of 30                    19 of 20, 95 proved
sync      release    99.65%, 99.28%          30 of 30                    19 of 20, 95 proved
========  =========  ======================  ==========================  ==========================

The bars are 26 of 30 and 14 of 20, and 90% of lines and branches, so both
levels hold them at a release with the main bench alone. The partition's
coverage is reached by the top-level bench alone.

Open
----

* Mutant 95 is proved at the top's ports (last section), from the zero state
  and in func mode only. Its extra write goes to the word of the symbol that
  entered three cycles before the read, with the last word written. That word
  is either the one being read, whose own write follows two cycles later, or
  the word before it, which was then last written with the same data or is
  written again a cycle later.
* The top's cases never reach the held write itself, which needs a short word
  to close three cycles after a full one (``sync_marker_fold.sv`` lines 214
  and 215). Also uncovered are a fold that ends without a lock or a takeover
  (``sync_control.sv`` lines 213 and 214) and a saturating fold sum
  (``sync_marker_fold.sv`` line 26).
* No full ``--release`` run was made at either level.

Held write case for mutant 95
-----------------------------

We extended the ``wrap1025`` case so that it reaches the held write of the
marker fold. Its M = 16 part is unchanged, and the first 6,480 lines of both
case files are identical to the old ones. A restart then sets M = 32,
N = 1,025 and F = 2, won by hypothesis 3 at phase 27. An M = 32 symbol spans
2.5 slot beats, so symbols reach the fold 2 or 3 cycles apart. The case
generator tries the wrap of the second fold frame in copies of the model and
places one idle cycle so that symbol 1,024, a one-symbol word, closes three
cycles after word 63. The case grows from 6,480 to 18,045 cycles, and the
twelve runs from 289,299 to 300,864 cycles.

A copy of ``sync_marker_fold.sv`` in the build folder, with a display on the
branch of lines 214 and 215, shows the held write taken once, in the second
fold frame::

    HELD_WRITE word 63

The sign-off run now covers both lines, but mutant 95 still survives, and we
found no stimulus of the top that can catch it. In the held write the write
request is already high, so the mutant changes nothing there. It differs only
after a read without a write request in the same cycle, and then adds a write
of the last write data to the word of the symbol that entered three cycles
before the read. As the Open list above says, that word is the one being read,
whose own write follows two cycles later, or the word before it, which
already holds that data or is written again a cycle later. ``sync_control``
keeps the needed conditions for every input. It counts fold symbols in order
from an acquire switch, closes a word at lane 15 or at the frame end, and reads
only in frames after the first, which have at least 1,024 symbols because
FRAME_LEN below 1023 is taken as 1023. A restart or a reset ends the fold, and
the first frame of the next fold writes every word before it reads any.

To check this on the cases, we built the bench twice from copies of the marker
fold in the build folder, one as designed and one with mutant 95, both
printing every fold SRAM access and every word read. Both builds pass all
twelve runs. The read addresses and the words read are the same in both:

==========  ===========  ============  =======================
run         SRAM reads   SRAM writes   writes with mutant 95
==========  ===========  ============  =======================
fold        1,920        2,048         3,968
wrap1025    130          260           388
others      0            1 to 256      the same
==========  ===========  ============  =======================

The other ten runs fold a single frame, so they never read the fold SRAM.

The run was ``signoff run signoff/ppm_sync.toml --only lock,design,bench,coverage,mutants -j 3``,
with SIGNOFF PARTIAL and all five groups passed::

    lines     99.824 % (at least 90), 1136 of 1138 covered; not rtl/sync_control.sv:213, rtl/sync_control.sv:214
    branches  99.52 % (at least 90), 415 of 417 covered; not rtl/sync_control.sv:213 (if), rtl/sync_marker_fold.sv:26 (cond_then)
    control   95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    note: survivor 95 (control): rtl/sync_marker_fold.sv:206: u_fold_sram.write_request stuck at 1 in
          'read_request && write_request', in the logic of u_fold_sram.write_pending

================  ======================  ==========================  ==========================
sync run          coverage (lines, br.)   mutants, all                mutants, control
================  ======================  ==========================  ==========================
before            99.65%, 99.28%          30 of 30                    19 of 20, 95 open
with the case     99.82%, 99.52%          30 of 30                    19 of 20, 95 open
================  ======================  ==========================  ==========================

Still open:

* By the argument above, no top-level bench can catch mutant 95. Its proof
  at the marker fold follows below.
* The partition's sign-off runs the same bench and was not run again, so its
  figures above predate the longer case.
* The Verification section of the specification still describes ``wrap1025``
  as M = 16 alone, with 6,480 cycles and 289,299 cycles for the twelve runs.
* A fold that ends without a lock or a takeover and a saturating fold sum are
  still not reached.

Proof of mutant 95
------------------

The task ``sync_marker:pending`` compares ``sync_marker_fold`` with its mutant
copy on one fold feed. ``formal/mutate.py write_pending`` writes the copy by
the same edit that the mutated netlist makes, where bit 95 of ``_03942_``
switches the mutant on and ``_09028_`` is ``close_valid[3]``::

    assign _03882_ = _09028_ | _03942_[95];   // write_request, for write_pending alone
    assign _09034_ = _09027_ && _03882_;      // read_request && write_request

The harness ``formal/sync_marker_miter.sv`` compares ``done``, both peaks and
both offsets. The fold SRAM macro is cut out. The harness tracks one word at a
free address in each copy and updates it from that copy's port, and a read of
any other word gives both copies the same free value. A read that differed in
a real run would differ first at some address, and the proof holds with every
address as the tracked one, so it covers the whole memory. The SystemVerilog
reader drops the ``anyconst`` attribute, so the address is a free input held
from the first cycle.

The fold inputs are free except for these rules, each cited in the harness:

* FRAME_LEN is at least 1023, so a frame has at least 1,024 symbols
  (Interface of the PPM synchronizer, Registers and Concurrent requests).
* N stays fixed while a fold runs, since a write of FRAME_LEN restarts
  acquisition and aborts the fold (Interface of the PPM synchronizer,
  Registers and Concurrent requests).
* Entries come in symbol order, 0 to N - 1 and back to 0, and after a reset
  or an abort the next fold starts at symbol 0 of a first frame (PPM
  synchronizer specification, Stage D and output flags, and Restart and reset
  at cycle level).
* A word closes at lane 15 and at symbol N - 1 (PPM synchronizer
  specification, Marker fold).
* The first-frame flag changes only at symbol 0 (PPM synchronizer
  specification, Marker fold, and Stage D and output flags).

Entries in a cycle of reset or abort, the correlations, the shift and the
last-frame flag are free. A new fold may begin at any symbol 0, which is more
than the state machine allows.

Besides the outputs, the harness asserts that the copies keep every register
equal except ``write_pending``, ``port_enable`` and ``port_address``, that
every access of the design is made by the mutant too, to the same word, and
that both copies read the same data. Induction needs these further facts:

* The copies differ in the tracked word only while its own write is in the
  close pipeline or at the port, or while it has not been written since the
  last reset or abort.
* Once no write is under way, the held write register holds the data of the
  word last written.
* Words are written in the order in which they close.
* In frame 0, every word before the current one has been written or is on its
  way. In a later frame, every word of the frame has.
* The feed monitor's index and first-frame flag equal the input stage's.

With these, k-induction on smtbmc z3 proves the task at depth 8 in 36 s.

Two checks go with it:

* ``sync_marker:pending_reach`` (cover mode) drives one fixed feed of
  17-symbol frames, below the register's limit, with a gap after symbol 15 of
  frame 1. It reaches the mutant's write to the word just read (step 36), a
  later read of a word in which the copies had differed (step 54) and the
  mutant's write to another word (step 55). The proof therefore covers states
  in which the mutant acts.
* ``sync_marker:pending_bad`` is the same harness without the frame length
  rule, run as BMC. It fails in step 6 with N = 1: the design writes word 0
  for the close of frame 0, while the mutant writes word 32, whose index an
  entry during reset left in the input register.

Outside make, the proof also passed with the limit lowered to N = 16 and
N = 4, and was undecided at depth 8 for N = 2 and N = 3. The limit of 1,024
symbols has a wide margin.

Feed rules at the top
~~~~~~~~~~~~~~~~~~~~~

The task ``sync_feed:rules`` proves that the feed which ``ppm_sync`` drives
into ``sync_marker_fold`` keeps the five rules above. The harness
``formal/sync_feed_harness.sv`` instantiates the top and asserts the
assumptions of the marker fold harness unchanged, on the fold's own ports
(``rst_q``, ``restart`` and the ``fold_`` signals), with the same feed
monitor. The FRAME_LEN register is the frame length behind the feed. It starts
from 0 like every flip-flop in the proof and takes its reset value of 1023 at
the first edge, while the fold is in reset, so the rules are given 1023 in
that first cycle.

The feed comes from ``sync_control`` (the stage D counters, the fold-active
flag and the symbol tags) and from the pulse of correlator A. Its timing comes
from the register file, stages P and I with the alignment switch, the beat
pipeline to stage D, the picker and the state machine, which are all kept. The
script ``formal/sync_feed_cut.ys`` cuts out the following, and their outputs
become free in every cycle:

* the four partitions and the four report collectors, so every report is free,
* the marker fold, so its peaks and offsets are free,
* correlator A's value, the relative positions of both alignments, the
  trackers' bases and slips, and the picker's pick (hypotheses, phases and
  positions). These only decide when a data beat completes, when a switch is
  made and whether a lock holds.

Correlator B and the output stage fall away, because no checked signal reads
them. The cut values let more happen than the design can do, for example a
symbol that completes in every cycle, so the proof covers the design.

Every input of the top is free, ``rst_n`` included, and ``scan_en`` is tied
to 0. No interface rule on the top's inputs is needed, since the frame length
limit follows from the register's clamp and reset value. The one assumption
is on the fold's done pulse, which feeds back into ``sync_control``:

* ``done`` is high exactly 8 cycles after an accepted entry with
  ``sym_last_in_word``, ``last_frame`` and ``frame_end``, with no reset or
  abort in between (PPM synchronizer specification, Marker fold, and Restart
  and reset at cycle level).

``sync_feed:done`` proves this of ``sync_marker_fold`` with all its inputs
free. Without it, a done pulse in mid-fold would end the fold, and the next
fold would start again at symbol 0.

Induction needs these further facts, all asserted:

* After the first cycle, FRAME_LEN stays at 1023 or more and FOLD between 1
  and 16.
* Each fold tag in the tag pipeline continues the sequence from the entry
  ahead of it or, with none ahead, from the feed monitor, and correlator A's
  pulse for it is on the way.
* While a fold runs, the state is FOLD, no alignment is pending and no data
  beat that would start a fold is waited for or on its way. Before frame F,
  the symbol counter holds the index of the next entry and the frame counter
  agrees with its first-frame flag. In frame F, the last entry has closed the
  fold, and the counter cannot reach the next frame end before the done pulse.
* Between folds no tag or done pulse is under way, and the last entry since
  the last reset or abort, if any, closed a fold.
* A data beat that starts a fold is waited for or on its way only in FOLD. An
  acquire alignment is pending exactly in SWITCH, and the picker loads one only
  in WAIT.

With these, k-induction on smtbmc z3 proves the task at depth 8.

Two checks go with it:

* ``sync_feed:rules_reach`` (cover mode, all inputs free) reaches the first
  entry of a fold (step 13), the second (step 14), a word close at lane 15
  (step 28), a restart during a fold (step 14) and the second entry of a fold
  after such an abort (step 27). A frame has at least 1,024 symbols, so a
  frame wrap and a fold after a done pulse lie beyond a cover run.
* ``sync_feed:rules_bad`` drops the done assumption and checks the five rules
  alone as BMC. It fails in step 16: with the done pulse free, one fold is
  ended after its entry 0, and the fold that a takeover switch starts then
  takes entry 0 where the rule wants entry 1. ``sync_feed:done_bad`` checks
  the done pulse one cycle early and fails in step 7.

Together the two proofs close mutant 95 at the top. Every rule that
``sync_marker:pending`` assumes is proved unbounded of the top's feed for all
inputs of the top, and the done pulse that the feed proof assumes is proved of
the fold. A top with the mutant has the same logic around the fold, so while
both folds have given the same outputs, both tops drive the same feed. That
feed keeps the rules, so the marker fold proof gives equal outputs in the next
cycle as well, and the two tops never differ.

Not proved:

* Both proofs start from the zero state, like the other proofs here. A start
  from an arbitrary state followed by the 4-cycle reset of the specification is
  not covered.
* ``scan_en`` is held at 0, as in the other proofs, because the clock gates
  become clock enables.
* The covers reach no frame wrap and no second fold, so those states rest on
  the induction alone.
* The sign-off figures are unchanged, and its report still lists mutant 95
  as a survivor.
