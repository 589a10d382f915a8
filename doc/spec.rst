PPM synchronizer specification
==============================

``ppm_sync`` sits between the detector front-end and the SCPPM decoder of the
optical ground receiver. The front-end sends 16 slots per cycle, each a 4-bit
photon count. A PPM symbol is M data slots followed by G = M/4 guard slots, so
it is L = 5M/4 slots long. The block finds the symbol phase and the codeword
frame, drops the guard slots and sends the data slots east as 16-slot data
beats with symbol and codeword flags. It runs at 1.1 GHz in ASAP7 and never
stalls the stream.

The design has two levels. The top ``ppm_sync`` holds the input stage with four
rate trackers, two aligners, two marker correlators, the marker fold with its
256x256 SRAM, the acquisition state machine and the packet logic. Four copies
of the partition ``ppm_fold`` (``u_fold0`` to ``u_fold3``) each fold the stream
into a phase histogram under one slot-rate hypothesis and report the phase with
the least guard-window energy. The ports, packets and registers are in the
interface note (Interface of the PPM synchronizer), which also gives the
test-case format.

.. contents::
   :local:
   :depth: 1

Function
--------

The stream is folded in two ways. Across slots, each partition accumulates a
histogram of counts per slot phase over a frame of N symbols. Data pulses fill
the M data phases of a symbol and leave its G guard phases nearly empty, so the
phase whose guard window holds the least energy is the symbol start. Across
symbols, the top correlates a 16-symbol sync marker at the two best phases and
folds the correlation per symbol offset over F frames. The offset with the
highest fold sum ends the marker, and the next symbol starts a codeword.

Normal operation runs as follows.

#. After reset or a restart, the four trackers follow their rate hypotheses and
   each partition collects W frames.
#. Every partition reports its best and second phase at the end of each frame.
   Once all four have reported, the picker takes the least two of the eight
   (energy, phase) pairs as candidates A and B.
#. The aligners switch to A (primary, which also drives the output) and B
   (secondary) between two output symbols. Data beats leave from then on.
#. The fold runs for F frames after one frame that fills the correlators. If
   B's peak is higher, B takes over and the fold
   runs again. If A's peak reaches ACQ_THRESH, the frame is locked and
   ``out_cw`` marks every codeword start.
#. While locked, the correlation at the locked offset is checked once a frame,
   and the primary follows one-slot steps of its partition's reported phase.

Orders and sizes
----------------

==========  =====  ====  ====  ==================  ==============
order code  M      G     L     data beats/symbol   marker spacing
==========  =====  ====  ====  ==================  ==============
0           16     4     20    1                   1
1           32     8     40    2                   2
2           64     16    80    4                   4
3           128    32    160   8                   8
==========  =====  ====  ====  ==================  ==============

Positions inside a symbol are counted from the symbol phase *p*. Positions 0 to
M - 1 are data and M to L - 1 are guard. Data beat *j* holds data positions
16 *j* to 16 *j* + 15.

``PHASE_BINS`` sets the number of phase bins per partition (80 to 160 in steps
of 16, 160 as built). With 80 bins, order code 3 is taken as 2.

Cycle conventions
-----------------

Cycle *t* is the clock period whose closing edge samples the ports. The beat
path of the top has six register stages:

=====  ===================  ========================================================
stage  holds a beat in      work
=====  ===================  ========================================================
P      cycle *t* + 1        port registers, beat and opcode decode
I      cycle *t* + 2        input register, tracker bases and slips, alignment test
T      cycle *t* + 3        transit register after the channel, read response
A      cycle *t* + 4        both aligners compose data beats
D      cycle *t* + 5        guard drop, counters, flags, correlator feed
O      cycle *t* + 6        output register, on ``out_``
=====  ===================  ========================================================

A beat on ``in_`` in cycle *t* is said to be "in stage X" in the cycle in which
register X holds it. A beat is accepted or refused in the cycle in which it is
in stage P, and the rules below call that cycle *u* = *t* + 1. The stage I
register is loaded at the end of cycle *u* with everything the later stages
need, so no later stage looks back at the trackers. The split of work between
T and A is free, as long as the data beat, its flags and its source cycle
reach O as stated.

Stage P holds ``rst_n``, ``in_valid`` and ``in_data`` with five flags decoded
straight from the ports: a slot beat and a control beat that the reset rule
below lets in, and a write, a read and a write to a restart register. The
reset rule needs only ``rst_n`` and its stage P copy, and nothing else sits
between the ports and these registers. The ports arrive 365 ps into the 909 ps cycle, and after
the 27 ps uncertainty 517 ps are left before setup, most of which the wire
from the west pins takes. The acceptance, the trackers, the switch test and
the restart therefore all start from registers. Six stages are within the
limit of 7 cycles and leave one stage spare.

Hypothesis trackers
-------------------

Four trackers (*h* = 0 to 3) sit beside the input register. Tracker *h* holds
the state for the next slot beat: ``base`` (0 to L - 1), ``slip`` (-1, 0 or +1)
and ``frac`` (24 bits, unsigned). Its rate r\ :sub:`h` is RATE\ *h*, a 24-bit
two's-complement value in 2\ :sup:`-24` slot per beat.

When slot beat *k* is accepted in cycle *u*, stage I captures, for every
tracker, base\ :sub:`k`, slip\ :sub:`k` and

  wrap\ :sub:`k` = (base\ :sub:`k` + 16 + slip\ :sub:`k` >= L).

At the end of cycle *u* each tracker steps to

  base\ :sub:`k+1` = (base\ :sub:`k` + 16 + slip\ :sub:`k`) mod L

and computes slip\ :sub:`k+1` for the new base, one beat ahead:

#. sum = frac + r\ :sub:`h` (sign-extended).
#. If sum >= 2\ :sup:`24`, the candidate is +1 and frac becomes
   sum - 2\ :sup:`24`. If sum < 0, the slip is -1 and frac becomes
   sum + 2\ :sup:`24`. Otherwise the slip is 0 and frac becomes sum.
#. +1 inhibit: a +1 candidate is dropped when a primary X on hypothesis *h*
   (the active primary or the pending primary) has
   rel = (base\ :sub:`k+1` - p\ :sub:`X`) mod L with
   rel mod 16 = 15 and rel < M - 16. Then slip\ :sub:`k+1` = 0 and frac keeps
   its old value, so this beat's increment is lost.

Lane *i* of beat *k* samples position base\ :sub:`k` + *i* (mod L). A +1 slip
after beat *k* skips position base\ :sub:`k` + 16. A -1 slip makes lane 0 of
beat *k* + 1 sample position base\ :sub:`k` + 15 a second time.

The inhibit keeps the latency constant. Without it, a +1 slip after a beat
whose lane 0 ends a data beat would skip the last position of the next data
beat, and one source beat would complete two data beats. At M = 16 the
condition never holds. While the residue of rel mod 16 stays at 15 the +1 is
retried and inhibited on every beat until lane 0 leaves the data region, so at
most M/16 - 1 increments are lost for every 16 slips. With r in slots per
beat, the tracker's rate falls short by a fraction of at most 7 x abs(r) / 16,
about 4 x 10\ :sup:`-4` at abs(r) = 2\ :sup:`-10`. A pending primary on the
same hypothesis adds to this only until its switch, within about one symbol.
The tracking rule absorbs that drift. At the rates of the slips run (up to
0.38 slot per beat) the loss is large, which the run accepts because it checks
the beat path and not the fit of the rate.

Secondaries do not inhibit. At M = 128, where rel mod 16 changes only with a
slip, two alignments on one hypothesis whose phases differ by 48 to 112 slots
would between them block every beat of the symbol, and the tracker would stop.
A secondary can therefore meet a +1 slip on a beat whose lane 0 ends its data
beat *j* (*j* < M/16 - 1). That beat owns the last positions of data beats
*j* and *j* + 1, and it completes only data beat *j* + 1, whose last position
is the skipped one and is sent as 0. Data beat *j* of that symbol never
reaches correlator B, whose marker counts in it keep the values of the symbol
before. Where *j* = 0 and the secondary waits for its symbol start, the beat
starts the symbol with data beat 1 (Alignment switch test), so the secondary's
symbols are counted whatever beat passes their data beat 0.

A slip is known when the beat before it is accepted, so every unit sees at
beat *k* where beat *k* + 1 starts. The frac registers and the adders do not
depend on ``in_data``, so the next state can be computed every cycle and
loaded when a slot beat is accepted.

Reset and restart set base = 0, slip = 0 and frac = 0. A tracker does not move
on a control beat, a gap or a discarded beat.

Alignments
----------

An alignment is a pair of (hypothesis, phase): the primary, which drives the
output and correlator A, and the secondary, which drives correlator B only.
Stage I holds the active alignment, a pending alignment with its kind
(acquire or track) and an ``armed`` flag.

For alignment X and slot beat *k*, rel\ :sub:`k` = (base\ :sub:`k` - p\ :sub:`X`)
mod L using X's tracker. Beat *k* owns the positions rel\ :sub:`k` to
rel\ :sub:`k` + 15 + slip\ :sub:`k` (mod L). These windows tile the positions
without overlap. A position skipped by a +1 slip belongs to the beat before the
skip, and a position sampled twice belongs to the later beat.

Alignment switch test
~~~~~~~~~~~~~~~~~~~~~

The pending alignment becomes active at slot beat *k*, accepted in cycle *u*,
when all of these hold in cycle *u*:

#. a pending alignment exists and ``armed`` is set,
#. there is no active alignment, or the active primary's rel\ :sub:`k` is in
   S = {M, ..., L - 1} ∪ {0},
#. for a pending alignment of kind track, the pending primary's
   rel\ :sub:`k` is in S as well.

Beat *k* and all later beats are then processed under the new alignment. At the
end of cycle *u* the pending alignment moves to active and ``armed`` is
cleared. ``armed`` is set at the end of any cycle in which a slot beat is
accepted while an alignment is pending and no switch is made. A new pending
alignment clears ``armed``.

The test uses only base\ :sub:`k` and slip\ :sub:`k` of the trackers and the
registered alignments, and the trackers' inhibit uses the same registered
alignments, so the tracker, the switch and the inhibit are computed together
without a loop. ``armed`` guarantees that slip\ :sub:`k` was computed with the
new alignment already known to the inhibit.

Condition 2 means that the old primary has completed its last symbol and has
not sampled any position of the next one, so every output symbol of the old
alignment is whole. Condition 3 means that beat *k* starts no data beat of the
new primary's symbol either. When the new alignment is the old one moved by
one slot, the symbol count therefore continues without a lost or repeated
symbol. Without condition 3, a +1 step at M = 16 could switch at the old
primary's first guard slot (rel\ :sub:`k` = 16), where the new primary's
rel\ :sub:`k` is 15, and beat *k* would complete data beat 0 of the symbol
that beat *k* - 1 has just completed.

After a switch each aligner waits for its own symbol start: completed data
beats are suppressed until a beat passes the end of data beat 0 of a symbol
under the new alignment. From that beat on every completed data beat is sent.
That beat completes data beat 0, or, for a secondary whose beat owns the last
positions of data beats 0 and 1 on a +1 slip, data beat 1 (Data-beat
completion). So the first data beat of a new alignment carries ``out_sym``,
correlator A only sees whole symbols, and correlator B sees every symbol from
the first one that starts under the new alignment, without its data beat 0
in that case.

Data-beat completion
~~~~~~~~~~~~~~~~~~~~

A data beat completes at the source beat that holds its last real sample. Under
alignment X, beat *k* completes data beat *j* when its last position
*e* = 16 *j* + 15 is owned by beat *k*:

  (*e* - rel\ :sub:`k`) mod L <= 15 + slip\ :sub:`k`

With slip\ :sub:`k` = -1 the position in lane 15 completes one beat later,
where it is sampled again. With slip\ :sub:`k` = +1 a data beat whose last
position is skipped completes at beat *k*, on its last real sample. Because of
the inhibit, at most one data beat completes per slot beat for the primary.
Where the condition holds for two data beats of the secondary, the later one
completes (Hypothesis trackers). Where the earlier of the two is data beat 0,
the beat also starts the secondary's symbol if it is waiting for its symbol
start.

Aligner
~~~~~~~

The data beat is built from the current slot beat *k* and the previous slot
beat, which is the last slot beat accepted before *k*. The aligner keeps it
across gaps and control beats, together with its bases and slips.

Positions are counted without wrapping, in beat *k*'s numbering. Lane *l* of
beat *k* is position rel\ :sub:`k` + *l*, and lane *l* of the previous slot
beat is position rel\ :sub:`k` - 16 - slip\ :sub:`k-1` + *l*, each source beat
rotated by its own base. When beat *k* completes data beat *j*, its last
position is

  *e* = rel\ :sub:`k` + ((16 *j* + 15 - rel\ :sub:`k`) mod L)

and lane *i* of the data beat is the sum of the samples at position
*e* - 15 + *i* in the two source beats, saturated at 15. A position with no
sample (skipped by a +1 slip) is sent as 0. No data beat needs a sample older
than the previous slot beat. Counting without wrapping matters at L = 20 and
40, where the two source beats span more than one symbol and a position of the
previous symbol has the same value modulo L as one of the current symbol.

Worked case (M = 16, L = 20, *p* = 5): beat *k* has base 0 (rel 15) and slips
-1, so beat *k* + 1 has base 15 (rel 10) and completes the data beat that ends
at relative position 15. In beat *k* + 1's numbering, beat *k* holds positions
-5 to 10 and beat *k* + 1 holds 10 to 25. Lanes 5 to 15 of beat *k* give
positions 0 to 10 and lanes 0 to 5 of beat *k* + 1 give 10 to 15, so position
10 (tracker bin 15) holds the sum of both samples. Lanes 0 to 4 of beat *k*
hold positions 15 to 19 of the previous symbol and are not used.

Stage D and output flags
~~~~~~~~~~~~~~~~~~~~~~~~

A completed primary data beat that is not suppressed is a data beat in stage
D. It leaves with ``out_sym`` when *j* = 0 and with ``out_cw`` when the rule of
the locked frame below holds. Its source cycle is the cycle in which beat *k*
was on ``in_``, so it is on ``out_`` six cycles later.

Counters and events in stage D (only while an alignment is active):

* Symbol counter *n* (0 to N - 1) and frame counter *f* (12 bits, wrapping).
  The first data beat sent after an acquire switch starts symbol *n* = 0 of
  frame *f* = 0. When the last data beat (*j* = M/16 - 1) of a symbol is in D,
  *n* steps at the end of that cycle, and *f* steps when *n* wraps. A track
  switch leaves both counters running.
* Frame start: data beat 0 of symbol *n* = 0 is in D. It raises a status
  packet and sets the locked-frame flag to (state = LOCKED), for that beat and
  the rest of the frame. The flag is cleared whenever the state is not LOCKED.
* ``out_cw``: data beat 0 of symbol (*n*\ :sub:`A` + 1) mod N, when the state
  is LOCKED and the locked-frame flag is set in that cycle.
* Lock-check tag: the last data beat of symbol *n*\ :sub:`A` is tagged when
  the state is LOCKED and the locked-frame flag is set in that cycle.
* Fold tag: the last data beat of a symbol is tagged with its *n* and *f* when
  the fold-active flag is set, and marked for the SRAM when 1 <= *f* <= F.

*n*\ :sub:`A` is the frame offset of the last completed fold (OFFSET[11:0]).

The same stage feeds the correlators: each aligner's data beats in D, with *j*
and a last-beat flag, while an alignment is active.

Restart and reset at cycle level
--------------------------------

A write to a restart register on ``in_`` in cycle *t* is decoded in stage P in
cycle *t* + 1, is in stage I in cycle *t* + 2 and takes effect at the end of
that cycle.

* The slot beat on ``in_`` in cycle *t* + 1 is discarded, because it is in
  stage P when the restart takes effect. A control beat in that cycle is
  served.
* At the end of cycle *t* + 2 the configuration registers take the new value,
  the trackers are reset, the active and pending alignments are cleared, the
  state machine goes to WAIT with no fresh reports and no takeover, the report
  collectors wait for a cycle without ``rep_valid``, the correlators are
  cleared together with their pulses in flight, a fold in progress is aborted
  with its done pulse, *n*, *f*, the report buffers and the read-only registers
  are cleared, and pending status events and a pending status packet are
  dropped (a packet that enters stage O at that edge still leaves).
* ``cfg_restart`` is high on the partition pins in cycle *t* + 3 (cycle *r*).
  Each partition restarts at the end of cycle *t* + 4. The first slot beat of
  the new setting (on ``in_`` in cycle *t* + 2) is on the ``slot_`` pins in
  cycle *t* + 4 and counts into the new first frame.
* Beats already past stage I keep their alignment and leave as data beats, six
  cycles after their source beats, without ``out_cw``. Stage D does not count
  them, since no alignment is active.

Reset is synchronous and active low. ``rst_n`` is registered in stage P, again
at the top (``rst_q``, so ``rst_n`` of cycle *t* is in ``rst_q`` in cycle
*t* + 2) and again at each partition's pin. The top's logic is in reset in
every cycle in which ``rst_q`` is low, and each partition one cycle later.

* A beat is accepted only when ``rst_n`` is high in its cycle and was high in
  the cycle before, so no port takes a beat while the logic behind it is in
  reset. A beat in the first cycle with ``rst_n`` high is ignored, and a beat
  in the second is accepted.
* With ``rst_n`` low in cycles *a* to *b*, the stage registers and the output
  register are cleared at the end of cycles *a* + 2 to *b* + 2, so the outputs
  are 0 from cycle *a* + 3 until the first beat accepted after the reset
  leaves. The outputs in cycles *a* to *a* + 2 are the normal ones.
* Reset does everything a restart does, sets the configuration registers to
  their reset values and clears every stage of the beat path from stage I on.
  The SRAMs are not reset. The frames-written count and the fold's first-frame
  write keep their old contents out of every result.

The minimum reset length is 4 cycles. Every control register has a synchronous
reset, except pipeline valid flags that are fed from a reset register through
at most three registers. The deepest such chain is the frame engine's ring read
path (read address, SRAM, read data register, window sum), which is flushed
after the pass controller has been held in reset for four cycles. Since the
partition's reset is a delayed copy of the top's, a 4-cycle pulse at ``rst_n``
holds each level in reset for four cycles. Stage P has no reset and needs
none, because a beat in it is taken only under the acceptance rule above, so
it does not lengthen the minimum.

Partition ``ppm_fold``
----------------------

Slot path
~~~~~~~~~

=====  =========================================================================
stage  work
=====  =========================================================================
P1     pin registers of ``slot_valid``, ``slot_wrap``, ``slot_base``, ``slot_data``
P2     crossbar: two 16-lane rotators and a registered 160-bit hit mask
P3     160 accumulators of 16 bits, add and saturate at 65,535 in one cycle
=====  =========================================================================

A beat on the pins in cycle *x* is captured by P1 at the end of *x*, by P2 at
the end of *x* + 1 and added by P3 at the end of *x* + 2. Lane *i* adds to bin
(``slot_base`` + *i*) mod L. Bin *j* takes lane (*j* - base) mod L when that is
below 16. One rotator serves bins at or above the base (rotation base mod 16)
and the other the bins that wrapped below it (rotation (base - L) mod 16), so
each rotated lane feeds only the ten bins with its index mod 16. The add is
never split over two cycles, because a bin can be hit in consecutive beats
(four beats in five at M = 16).

Frame end, dump and ring
~~~~~~~~~~~~~~~~~~~~~~~~

The symbol counter counts beats with ``slot_wrap`` high on the pins. The beat
that completes N = ``cfg_frame_syms`` + 1 symbols is the last beat of the
frame, and the cycle in which it is on the pins is the frame end *c*. The
counter then starts again from 0.

Group *g* (bins 8 *g* to 8 *g* + 7, *g* = 0 to ``GROUPS`` - 1) is dumped at the
end of cycle *c* + 3 + *g*. In that cycle its accumulators load the cycle's hits
alone and their old values go to the ring. So for group *g*, beats on the pins
up to cycle *c* + *g* count into the ending frame and beats from cycle
*c* + 1 + *g* on count into the next one. Every group is dumped, also bins L and
above, which hold 0.

The ring is two 256x64 SRAMs holding the last 12 frames. The ring pointer
*slot* (0 to 11) selects the frame. Bins 8 *g* to 8 *g* + 3 go to word
*slot* x ``GROUPS`` + *g* of ring RAM 0 and bins 8 *g* + 4 to 8 *g* + 7 to the
same word of ring RAM 1, bin 8 *g* + *i* in bits [16 *i* + 15 : 16 *i*]. With 20
groups a frame takes 20 words and 12 frames take 240. The pointer steps after
each dump and wraps after 11.

Window pass and report
~~~~~~~~~~~~~~~~~~~~~~

The partition counts frames written since its last restart, saturating at 12.
If the count is at least W after a dump, the frame engine reads the newest W
frames (the one just written and the W - 1 before it), sums each bin into a
20-bit S(*b*) and computes, for *p* = 0 to L - 1,

  E(*p*) = S(*p* + M) + S(*p* + M + 1) + ... + S(*p* + M + G - 1), indices mod L.

E needs 25 bits (12 x 65,535 x 32 < 2\ :sup:`25`). The best phase has the least
E, the lowest *p* winning a tie. The second phase has the least E over
*p* ≠ best, the lowest *p* winning a tie. The report leaves on ``rep_data`` in
five words from cycle *c* + 512, whatever W and L are. Fewer than W frames
give no report. The pass fits easily: it reads at most 240 words of each SRAM,
and the next frame end is at least 1,205 cycles away (1,024 symbols of 20 slots
at 17 slots a beat).

The internal schedule of the pass is free. A restart aborts it and cuts off
the report as the interface note states.

Accumulator saturation
~~~~~~~~~~~~~~~~~~~~~~

With every count at 15, a bin saturates when it is hit more than
65,535 / 15 = 4,369 times in a frame. Each wrap hits every bin once, and each
-1 slip hits one bin a second time. A strong negative rate makes the
re-sampled positions cluster on a few bins. The reference model's rate sweep
(``model/hits_sweep.py``, all four orders, about 500 rates from -0.5 to 0 slot
per beat) finds at most 4,682 hits in a 4,096-symbol frame, at RATE =
-7,456,540 (about -0.444 slot per beat) and L = 20, and 4,552 at L = 40 to 160.
That is 70,230 counts, so the saturation can be reached from the ports, though
only with N near 4,096, a rate near -0.44 and nearly every count at 15. The add
saturates at 65,535, and the energy run drives exactly this case, in which 8
bins of the matching partition saturate.

Top ``ppm_sync``
----------------

Input stage and packets
~~~~~~~~~~~~~~~~~~~~~~~

Stage P registers the ports with the beat and opcode flags. Stage I registers
the beat, the four trackers' base, slip and wrap, the alignment under which the
beat runs (after the switch test), a switch flag with its kind, and for a
control beat its write, read and restart flags. The four partitions take ``slot_valid``, ``slot_wrap``,
``slot_base`` and ``slot_data`` from these registers, each its own tracker's
base and wrap. A write in stage I in cycle *t* + 2 takes effect at the end of
that cycle. A read in stage I reads the registers in cycle *t* + 2 into the
response register beside stage T, and the response rides the beat path and
leaves in cycle *t* + 6.

Report collectors
~~~~~~~~~~~~~~~~~

``rep_valid`` and ``rep_data`` of each partition are registered on entry. A
word on the pins in cycle *x* is in the entry register in cycle *x* + 1. The
collector takes a report in cycle *y* when the entry register held words in
cycles *y* - 4 to *y* and was low in cycle *y* - 5, and that low cycle came
after the last restart or reset. For a report whose frame ended in cycle *c*,
*y* = *c* + 517. A taken report updates the partition's report buffer
(REPORT_E\ *h*, REPORT_PHASE) in any state, except in the cycle of a restart,
which clears it.

Picker and acquisition state machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========  ===================================================================
state     meaning
========  ===================================================================
WAIT      collect one fresh report from every partition
SWITCH    an acquire alignment is pending
FOLD      the marker fold is running
LOCKED    the frame offset is locked
========  ===================================================================

Transitions, with the cycle of each register update:

* Reset or restart: WAIT, with no alignment.
* WAIT: a report taken in cycle *y* while the state is WAIT is fresh. When the
  fourth fresh report is taken in cycle *y*, the picker compares the eight
  (E, phase) pairs as they stand at the end of *y* and registers its result at
  the end of cycle *y* + 2. A report taken in cycle *y* + 1 or *y* + 2 is not
  in the pick, and the pick clears its fresh bit. The pairs are ordered by E, then by partition
  index, then best before second. A is the first and B the second. (A, B)
  becomes the pending alignment of kind acquire, A primary and B secondary, the
  state becomes SWITCH and the fresh flags and the takeover flag are cleared.
  This happens even when (A, B) equals the active alignment, so a lost lock
  always leads to a fresh pick and a new fold.
* SWITCH: the switch is made at beat *k* in cycle *u*, and the state becomes
  FOLD at the end of *u*.
* FOLD: the fold covers frames 1 to F of the symbol count, which starts at the
  first symbol sent under the new alignment. Frame 0 only fills the
  correlators, because the acquire clear leaves C(*n*) of its first 15 symbols
  short of 16 marker symbols. Its result comes with the done pulse in cycle
  *d*, and at the end of *d* PEAKS and OFFSET[11:0] take its peaks and
  offsets (in any state) and:

  - if peak B > peak A and no takeover has happened since the pick, B takes
    over. The pending alignment of kind acquire is (B, A), B primary and A
    secondary, the takeover flag is set and the state is SWITCH. The picker
    stays frozen through the new fold, until it locks or fails.
  - else if peak A >= ACQ_THRESH, the state is LOCKED with frame offset
    *n*\ :sub:`A` (A's argmax) and a lock-gained status packet is raised.
  - else the state is WAIT.

* LOCKED: at the correlation pulse of a tagged symbol (lock-check tag above),
  if the state is still LOCKED, the correlation is stored as the check value
  and, if it is below LOCK_THRESH, the state becomes WAIT at the end of that
  cycle and a lock-lost status packet is raised. The alignment stays active and
  data keeps flowing without ``out_cw``.
* Tracking while LOCKED: a report from the primary's partition taken in cycle
  *y*, whose best phase differs from that partition's previous best phase (the
  buffer before the update) by +1 or -1 mod L, with the state LOCKED in cycle
  *y* + 1, registers a pending alignment of kind track at the end of *y* + 2.
  Its primary is (*h*\ :sub:`A`, (*p*\ :sub:`A` + step) mod L), with
  *p*\ :sub:`A` as it stands in cycle *y* + 1, and its secondary is unchanged.
  The state, the lock, *n*\ :sub:`A`, *n* and *f* are kept, and the wrap
  between L - 1 and 0 is a step like any other. The primary follows the step of
  the reported phase rather than the reported phase itself, because after a
  takeover the primary sits one slot away from its partition's best phase on
  purpose.

Other reports are ignored outside WAIT, but always update the report buffers.

``out_cw`` is sent only in locked frames, which begin at the first frame start
after LOCKED is entered. When LOCKED is entered at the done pulse, the fold's
frame F + 1 has usually started, so the first ``out_cw`` falls in frame F + 2.

An acquire switch clears both correlators in the cycle in which beat *k* is in
stage D, before that cycle's data beat is added. A track switch leaves them
running.

Marker correlators
~~~~~~~~~~~~~~~~~~

The sync marker is 16 symbols whose pulse positions are m\ :sub:`k` x M/16
(*k* = 0 to 15), with

  m = 2, 8, 9, 12, 4, 14, 10, 15, 13, 7, 6, 3, 11, 1, 5, 0.

This is the exponential Welch construction for 17 (m\ :sub:`k` = 3\ :sup:`k+1`
mod 17 - 1), a Costas sequence. A shift by any number of symbols gives no
coincident pulse (off-peak maximum 0 of 16), and a shift of symbols and slots
together gives at most 1.

Each correlator takes x\ :sub:`k`\ (*s*), the count at marker position *k* of
symbol *s*, from the data beats of its aligner in stage D, and a 16-stage
partial-sum chain gives

  C(*n*) = x\ :sub:`0`\ (*n* - 15) + x\ :sub:`1`\ (*n* - 14) + ... + x\ :sub:`15`\ (*n*)

at most 240 in 8 bits. Symbols before the last clear count 0. C(*n*) is
computed when the last data beat of symbol *n* is in D, and its pulse
(``corr_valid``) comes exactly 3 cycles later. A clear after that beat does not
cancel the pulse.

Marker fold
~~~~~~~~~~~

The fold pairs the primary's symbols with the secondary's. After the acquire
clear, each primary symbol whose last data beat is in D while the fold-active
flag is set is numbered *s* = 0, 1, 2, and so on (the flag is set by the first
symbol sent after the switch and cleared by the done pulse). Each secondary
symbol whose last data beat is in D in or after the clear cycle is numbered
the same way, so the pulses of earlier secondary symbols that are still under
way are not counted. Entry *s* takes correlator A's pulse of primary symbol
*s*, with its *n* and *f*, and correlator B's value of secondary symbol *s*.
An entry with 1 <= *f* <= F is written to the SRAM.

With both on one hypothesis, secondary symbol *s* ends less than a symbol from
primary symbol *s*, either before or after it. This holds also where a +1
slip passes the end of the secondary's first data beat 0 after the switch,
since that beat starts secondary symbol 0 (Alignment switch test). The pairing keeps a balance
(the count of secondary pulses less the count of entries made), the last two
secondary values and at most one held primary pulse. In each cycle the balance
first counts a secondary pulse of that cycle, and then at most one entry is
made:

* A held primary pulse is made into an entry when the balance is at least 1 or
  a new primary pulse comes. The new pulse is then held.
* Otherwise a new primary pulse is made into an entry at once when the balance
  is at least 1, and else it is held.
* The entry takes the newest secondary value when the balance is 1, the one
  before it when the balance is 2, and 0 otherwise.
* The balance drops by 1 when an entry is made. It saturates at +2,047 and
  -2,048, and the clear, a restart or reset sets it to 0 and drops a held
  pulse.

Only a secondary on another hypothesis, whose symbols drift against the
primary's, can be more than two symbols ahead (balance 3 or more, its value
overwritten) or miss an entry until the next primary pulse (balance 0 or less,
its late pulse then skipped by the count). Both entries take 0.

One word of the 256x256 SRAM holds 16 symbol offsets: offset *n* is in word
*n* / 16, lane *n* mod 16, candidate A in bits [16 *lane* + 7 : 16 *lane*] and
B in bits [16 *lane* + 15 : 16 *lane* + 8], so 256 words cover 4,096 offsets.

* Frame 1 writes C >> FOLD_SHIFT without reading, so old SRAM contents never
  enter a sum.
* Frames 2 to F add C >> FOLD_SHIFT to the stored sum, saturating at 255.
* In frame F each candidate's peak and argmax are tracked as words are
  written, the lowest *n* winning a tie.
* The done pulse comes exactly 8 cycles after the entry of symbol N - 1 of
  frame F, with both peaks and offsets.

FOLD_SHIFT is its own register (0 to 4, default 0) and does not follow F.
Scaling every correlation by F erases a weak marker: with F = 16, single-photon
pulses and one missed detection give C = 15 at the true offset, and 15 >> 4 is
0 in every frame. Unshifted, the same fold sums to 240. With bright pulses the
shift keeps F x (240 >> s) within 255 (s = 4 for F = 16), so no sum saturates.

Sixteen symbols are collected in one of two 256-bit word buffers while the other
is written back by a pipelined read-modify-write. At N = 1,025 and M = 16, words
63 and 64 close on consecutive symbols, 1.25 cycles apart, and the two buffers
keep them apart. The last word of a frame closes at *n* = N - 1 even when it is
not full.

Status packets
~~~~~~~~~~~~~~

A status event in cycle *x* (frame start, lock gained or lock lost) writes the
pending packet at the end of cycle *x* + 1 from the register values in cycle
*x* + 1. Lock events in the same cycle as a frame start win. The pending packet
is loaded into stage O at the end of a cycle in which stage D holds no data
beat and no read response, and leaves on ``out_`` in the next cycle. If a new
packet is written in the same cycle, the new one stays pending.

Output stage
~~~~~~~~~~~~

Stage O registers ``out_valid``, ``out_ctrl``, ``out_sym``, ``out_cw`` and
``out_data`` at the east edge. Each output cycle holds a data beat, a read
response, a status packet or nothing.

Memories
--------

========================  ===================  =====================================================
instance                  macro (wrapper)      contents
========================  ===================  =====================================================
two in each partition     fakeram_256x64       ring, 12 frames x 20 words, bins 8g..8g+3 and 8g+4..8g+7
(``sram_256x64``)         16.72 x 42.0 um
one in the top            fakeram7_256x256     marker fold, 256 words of 16 offsets x 2 candidates x 8 bits
(``sram_256x256``)        33.25 x 84.0 um
========================  ===================  =====================================================

Read data is registered before any logic. The macros have typical timing only,
so sign-off derates them by 10% and every figure that rests on them is an
estimate. Their pins are all on the left edge (M4), so a macro is placed with
the pin edge facing its logic and is never turned by 90 degrees. The fold SRAM
is R0. The ring SRAMs face east in R180 rather than MY: MY at the partition's
row heights left every pin centre half an M4 pitch (24 nm) off the track grid,
and the router could not reach the pins without a jog beside the macro's own
M4 rail, while the flip in y puts every pin on a track.

Clocking
--------

There is one clock, ``clk``, at 1.1 GHz (909 ps) in mode ``func`` and 100 MHz in
mode ``shift``. It enters on the west edge at the channel. The top's tree runs a
trunk along the horizontal channel to the four partitions' clock pins and its
own registers, and its sinks are balanced against the partitions' insertion
delay taken from their timing views. Clock gates are ICG cells behind
``clock_gate``, with the test enable on ``scan_en``. The accumulator groups, the
frame engine, the fold buffers and the correlators are gated.

Every partition port is registered on the partition side and every partition
output comes from a register, so a port budget is one wire and a few buffers.
The first budgets were 450 ps after the mean clock arrival for partition
inputs and 450 ps before the next edge for its outputs, with 0 as the minimum.
After closure each port group has its own budget, measured on the routed top
in all four placements at SS and FF in both modes. The top is closed against
budget views of the partition, in which each pin's own timing is bounded by
its budget. The integration notes give the figures (section Port budgets).

Modes and scan
--------------

========  ======  ==============================================
mode      period  use
========  ======  ==============================================
func      909 ps  normal operation, setup at SS and hold at FF
shift     10 ns   scan shift with ``scan_en`` high
========  ======  ==============================================

Each partition has 12 chains of 377 or 378 flops. Top chain *i* runs through
chain *i* of ``u_fold0`` to ``u_fold3`` in series and then through a twelfth of
the top's own flops, about 1,860 flops a chain. The scan ports are in the RTL
at both levels and the chains are stitched after placement. In the partition
they are stitched again once the clock tree is built: each chain takes the
flops of a run of clock leaves from west to east and visits its leaves from the
latest clock to the earliest, so that no hop captures on a later clock than it
launches from.

Floorplan
---------

The plan's first estimate was a partition of 26,000 cells in a 120 x 98 um
core. The sizes below are recomputed from the netlist at RTL freeze (run F4 in
the run records).

Partition. The frozen netlist, with its scan flops, holds 27,699 cells of
3,953 um\ :sup:`2` and the two ring SRAMs of 2 x 16.72 x 42.0 =
1,404 um\ :sup:`2`. At 46% utilization the core is (3,953 + 1,404) / 0.46 =
11,647 um\ :sup:`2`. Rounded to whole rows and sites at about 1.2:1 it is
118.206 x 98.550 um, and with a 1.08 um margin on each side the outline is
120.366 x 100.710 um. Utilization is (standard cells + macros) / core area,
without taps, and reads 46.7% after placement, with the spare cells and the
repair buffers. All signal pins are on
the north edge on M5, with ``clk`` at the midpoint, ``slot_`` and ``cfg_``
around it and ``rep_`` and ``scan_out`` towards the east end. The SRAMs are
stacked at the west edge, R180, pins facing east, the accumulator array fills the
middle and the frame engine sits between the array and the SRAM pins.

Top. The partitions form a 2 x 2 array on the west, ``u_fold0`` (south-west)
and ``u_fold2`` (south-east) in R0 and ``u_fold1`` and ``u_fold3`` above them
in MX, so every pin edge faces the horizontal channel between the rows. Both
channels are at most 12 um (11.97 um between the columns, 11.88 um between
the rows). The core height is two partitions and a channel,
rounded down to whole rows, and a 2 um margin is rounded up to the grid:

* core height = 2 x 100.71 + 11.88 = 213.30 um, die height 217.62 um,
* die width = 1.5 x 217.62 = 326.43 um,
* east strip = 326.43 - 2 x 2.05 - 2 x 120.37 - 11.97 = 69.6 um, a 12 um gap
  beside the partitions and a strip that takes the 33.25 um wide fold SRAM.

The fold SRAM sits in the north-east corner (R0, pins facing west) and the
output registers by the ``out_`` pins in the south half of the east edge. The
input pins and ``clk`` sit on the west edge within 5 um of the channel's centre
line, on M4 and M6, so none lands against a partition's face. The channel
carries about 230 signal wires (slot bus 66, bases and wraps 36, configuration
19, reports 68, scan 36) on M2, M4 and M6, which have about 770 tracks in
12 um, so about 30% are used.

Layers and power. Partitions route M1 to M6 with pins on M5, and the top routes
M1 to M7 with M8 and M9 for power. The partition grid has M1/M2 rails and M5
vertical and M6 horizontal straps, the M6 straps being its supply pins. The top
has M8 horizontal and M9 vertical straps over the die and via stacks to the
partitions' M6 straps. The 3% static drop is shared as 2.4% for the top and
0.6% for the partition. The fold SRAM draws about 3.2 W/mm\ :sup:`2`, so a VDD
and VSS bump pair sits over it and the bumps on the 50 um pitch are given to
sign-off as pads on the M9 straps.

Threshold flavours. LVT everywhere, SLVT only where repair needs it and at most
32% of cells.

Late change readiness
---------------------

The guard window may later have to skip its first slot, spanning bins
*p* + M + 1 to *p* + M + G - 1. That change falls in the partition's
guard-window search only. Each partition holds about 1% spare cells from the
first placement, with a denser group beside the search logic.

Late change: afterpulse guard window
------------------------------------

Detector afterpulses leave counts in the slot after the last data slot, so the
first guard slot of a symbol is no longer empty. The late change leaves that
slot out of the partition's guard-window energy:

  E(*p*) = S(*p* + M + 1) + S(*p* + M + 2) + ... + S(*p* + M + G - 1), indices mod L.

The window spans G - 1 = M/4 - 1 bins. The rest of the window pass is as
described under "Window pass and report": the W frames, the 20-bit sums, the
tie rules and the five report words with their timing. E still needs 25 bits.
The top is not changed. It still drops all G guard slots, and the picker, the
packets and the registers keep their meaning, with REPORT_E0 to REPORT_E3
holding the shorter window's energy.

==========  ===  ===========================  ===========================
order code  M    frozen window (bins)         late change (bins)
==========  ===  ===========================  ===========================
0           16   *p* + 16 to *p* + 19 (4)     *p* + 17 to *p* + 19 (3)
1           32   *p* + 32 to *p* + 39 (8)     *p* + 33 to *p* + 39 (7)
2           64   *p* + 64 to *p* + 79 (16)    *p* + 65 to *p* + 79 (15)
3           128  *p* + 128 to *p* + 159 (32)  *p* + 129 to *p* + 159 (31)
==========  ===  ===========================  ===========================

With ``PHASE_BINS`` = 80, order code 3 is taken as 2 and the widest window is
15 bins.

At the true phase *p*\ :sub:`0` the frozen window holds the afterpulses, while
the window of *p*\ :sub:`0` + 1 swaps them for the next symbol's first data
slot, which carries the pulse once in M symbols. Once the afterpulses average
more counts a symbol than that slot, the frozen window reports
*p*\ :sub:`0` + 1. That share falls as M grows, so larger M fails at lower
afterpulse rates. The late window at *p*\ :sub:`0` holds guard background
alone, and the afterpulses fall into the window of *p*\ :sub:`0` - 1.

Note that both of these late windows lie wholly inside the guard, so only the
afterpulses separate *p*\ :sub:`0` from *p*\ :sub:`0` - 1. Where the first guard
slot holds no more counts than the others, the least energy falls on either
phase by chance:

* An acquire pick one slot early is put right by the marker fold, because the
  true phase is then candidate B and takes over. Acquisition takes F + 1
  frames longer.
* While locked, a report whose best phase moves by one slot is a track step of
  the primary. A step to *p*\ :sub:`0` - 1 drops the correlation, and with it
  the lock.

The frozen window has no such pair, because its window at *p*\ :sub:`0` - 1
holds the last data slot. The late change therefore relies on afterpulses well
above the guard background in every W-frame sum, which is the premise of the
change.

Implementation
~~~~~~~~~~~~~~

The change lies in ``fold_guard_search`` alone. The search keeps a sliding sum
over the stream of sums (bins 0 to L - 1, then 0 to G - 2) and gives the
window that ends at sample *j* the phase (*j* + 1) mod L. With the late change
that window is G - 1 samples long:

* The sample that leaves the window is the one G - 1 samples back
  (``history[2]``, ``history[6]``, ``history[14]`` and ``history[30]`` for
  order codes 0 to 3, in place of ``history[3]`` to ``history[31]``).
  ``history[31]`` is no longer read.
* Leaving samples are subtracted from sample G - 1 on, which is also the
  first sample that ends a window. ``tap_subtract`` therefore takes the same
  value as ``tap_window``.

The stream, the window ends and the phases stay as they were, so the
sequencer and the window sums are unchanged. The RTL keeps the history array
at its frozen size and ``tap_subtract`` as a register of its own. Synthesis
groups the array into rows by its size and names its flops by row, so a
shorter array renamed every history flop. With the frozen size, resynthesis
(``make eco-synth``) keeps 4,512 of the frozen netlist's 4,533 register names
and drops 21:

* ``u_search.history[15][39:20]``, the stage that is no longer read,
* ``u_search.tap_window_reg``, merged into ``u_search.tap_subtract_reg``.

The routed partition can keep both flops of the last pair, since one is a
clone of the other.

The frozen RTL and benches stay as they are, and make applies the patches to
copies:

===============================  =================================================================
target or file                   content
===============================  =================================================================
``eco/late_change.patch``        the RTL change, to ``rtl/fold_guard_search.sv``
``eco/late_change_bench.patch``  the two benches, described below
``make eco-rtl``                 copies ``rtl/`` and the benches to ``build/eco`` and applies both
                                 patches, failing on any hunk that does not apply exactly
``make eco-synth``               the changed partition through the frozen synthesis script, into
                                 ``build/eco/ppm_fold``, with the register list against the frozen
                                 netlist
``make eco-cases``               every case with the model's late-change outputs, in
                                 ``build/eco/cases``
``make eco-sim``                 the top's bench on the changed RTL, every case
``make eco-frozen-afterpulse``   the frozen RTL and bench on the afterpulse case, which must fail
``make eco-function``            sign-off function checks of both levels on the changed RTL
===============================  =================================================================

The design descriptions of the changed levels are ``designs/ppm_fold_eco.json``
and ``designs/ppm_sync_eco.json``, and their sign-off configurations are
``signoff/ppm_fold_eco.toml`` and ``signoff/ppm_sync_eco.toml``.

Verification of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model takes the window as an option (``PpmSync("late")``). The
frozen window is the default, so ``make cases`` writes every earlier case file
unchanged. The afterpulse case is the one case written under the late change.

The bench's patched copy reads its cases from ``build/eco/cases``, where
``model/check_model.py --window late`` has replayed each case's stimulus
through the late-change model. The stimulus is kept and only the expected
outputs are replayed, because a scenario steers its stimulus by the model that
it runs. The partition bench's patched copy sums G - 1 guard slots and puts 4
to 15 counts of afterpulses into the first guard slot of its stream.

The afterpulse case adds counts with a Poisson mean of 1 a symbol to the first
guard slot, in three parts:

#. M = 16 with W = 2 to lock and ``out_cw``, won by hypothesis 1 at phase 2.
#. M = 128 with W = 1 to its first aligned data beats, won by hypothesis 2 at
   phase 10. Both windows wrap past bin L - 1.
#. Four M = 16 picks set up as in the energy run. Each partition in turn
   follows one late slip of the channel and wins at phase 0, whose window is
   the last before a gap in the search stream, and a rate-0 partition gives
   the secondary, 10 to 36 counts above the winner. The winner's own second
   lies 334 to 430 counts higher again, so the pairs take every select of the
   picker's merge stage.

On the same stimulus the frozen window picks every phase one slot late: (1, 3),
(2, 11) and then (*h*, 1). The case's expected outputs follow the late change,
so the frozen RTL must fail it. The sign-off benches take at most twelve runs,
so the case runs as an extra bench at both levels.

The other cases have no afterpulses, so under the late change they meet the
tie described above, and their picks, takeovers and locks differ from those of
the frozen design. They still pass against the replayed outputs, but some no
longer reach the lock or the ``out_cw`` that they were written for (run L1 in
the run records gives each case).

The function checks of the changed design, from run L1:

=====================  ====================  ====================
check                  ``ppm_fold``          ``ppm_sync``
=====================  ====================  ====================
bench runs             15 of 15              13 of 13
coverage, lines        100%                  99.65%
coverage, branches     100%                  99.28%
mutants, all           29 of 30              30 of 30
mutants, control       19 of 20              19 of 20
=====================  ====================  ====================

The frozen RTL fails the afterpulse case in the same run, as it must.

RTL freeze
----------

The RTL is frozen from the commit that packs the window-sum arrays (the last
change, made because the sign-off's register match failed on them). Every
later RTL change needs a reason from a report, a review or a failing test, and
its commit names that reason. The partition's outline is set at freeze from
the frozen netlist at 46% utilization, as in the floorplan section above:

==========  ==================  ==================  ======================
level       core (um)           die (um)            utilization
==========  ==================  ==================  ======================
ppm_fold    118.206 x 98.550    120.366 x 100.710   46.0% at floorplan
ppm_sync    322.326 x 213.300   326.430 x 217.620   die aspect 1.500
==========  ==================  ==================  ======================

Verification
------------

The self-checking testbench ``ppm_sync_tb`` drives each run from a case file
pair and compares every output cycle with the reference model (see the
interface note for the format and the comparison rules). The runs, selected by
``+case=NAME``, are:

.. list-table::
   :header-rows: 1
   :widths: 12 60 10

   * - run
     - what it shows
     - cycles
   * - workload
     - M = 16, N = 1,024, ``in_valid`` in every cycle. The channel and
       hypothesis 2 slip once every 1,198 beats (RATE = 14,000), and
       hypothesis 1 (RATE = 0) misses the first slip late in the first frame.
       Its least energy is then 4 above that of hypothesis 2, which wins at
       phase 2 across the picker's two pairs. Afterpulses of 3 or 4 counts
       follow every pulse. After lock, a window of 2,560 cycles (stimulus bit
       70) measures throughput and gives the activity for power.
     - 9,412
   * - orders
     - M = 32 (hypothesis 0) and M = 64 (hypothesis 3) to lock and
       ``out_cw``, then M = 128 to its first aligned data beats, all by
       restarts in one run. At M = 32 and M = 64 the winner's rate is +0.37
       slot per beat, and gaps before the pick place a +1 slip of the winner
       in the picker's merge cycle.
     - 59,092
   * - slips
     - Rates of +0.37, -0.30, +0.38 and -0.27 slot per beat at M = 16 and
       M = 128 with 15% gaps. Slips of both signs at the first and last
       position of every data beat, and inhibited +1 slips, except +1 slips at
       the first position of data beats 0, 3, 5, 6 and 7 at M = 128, which the
       rates did not produce (the same rotation is exercised at data beats 1,
       2 and 4 and at M = 16). Then M = 128 with both candidates on tracker 0,
       64 slots apart, at 2\ :sup:`-6` slot per beat. Over 4,096 beats the
       tracker makes the 64 +1 slips that its rate gives, and the secondary
       meets 4 beats that end two of its data beats.
     - 52,567
   * - reset
     - Reset of 4 cycles at power-up and twice in mid-traffic, the first during
       a window pass, with reads and with slot beats in the first and second
       cycles after each reset, then a new lock.
     - 13,183
   * - restart
     - M = 16 with W = 12 for 13 frames (the ring pointer wraps), then a
       restart while partition 0 sends its report. The last two words reach
       the top after the restart, so the report is not taken and REPORT_E0
       reads 0. Then M = 128 with W = 2, won by hypothesis 2 at phase 154,
       whose guard window covers bins 122 to 153 and whose phase lies past
       the search's wrap.
     - 39,903
   * - energy
     - N = 4,096, every count 15, RATE = -7,456,540, W = 2. Energies above
       2\ :sup:`16` and 8 saturated bins. Then M = 128, N = 1,024, W = 1 with
       every count 15, so every bin up to 159 holds about 15,360 in all four
       partitions.
       Four short M = 16 segments follow, each won by the partition that
       follows one late slip of the channel, while a rate-0 partition must be
       the secondary. Their pairs use every select of the picker's merge
       stage. Two more folds have B on a hypothesis 0.025 slot per beat away
       from A's, so B's symbols drift ahead of A's in one and behind in the
       other, and fold entries find B's value overwritten or not yet come.
     - 38,413
   * - takeover
     - M = 32. The marker is one slot after the least-energy phase, B takes
       over and locks. A jump of 13 slots then drops lock and a far winner is
       switched in while beats flow. Then M = 16 with A = (0, 8) one slot
       early and B = (0, 9), and the marker's last symbol ending in lane 15
       of its beat under A, so B's pulse of that symbol comes a cycle after
       A's. B's fold sum at the marker end saturates at 255, B takes over and
       locks at phase 9.
     - 32,809
   * - fold
     - F = 16 with full-count pulses and FOLD_SHIFT = 4 (peak 240), then F = 16
       with single-photon pulses, one missed marker detection a frame and
       FOLD_SHIFT = 0. Both peaks lie in lane 13 of an odd fold word, which
       comes from the second word buffer. Then a reset, the reset values
       (F = 1) and a marker that ends on the second symbol sent after the
       switch, which locks at offset 1. Then M = 32, F = 2, FOLD_SHIFT = 0,
       ACQ_THRESH = 1 with the channel and hypothesis 0 at 2\ :sup:`-6` slot
       per beat and no pulse on the last data slot or in the guard, so
       A = (0, 26) and B = (0, 27) on the true phase. 449 idle cycles after
       the partitions' first frame ends place the acquire switch on a +1 slip
       that passes the ends of B's data beats 0 and 1 while B waits for its
       symbol start. B's fold sum saturates at 255 on its marker end (offset
       159), no entry takes 0, B takes over and locks at phase 27 with
       ``out_cw`` on the codeword start.
     - 79,130
   * - frame4096
     - N = 4,096 to lock and ``out_cw``.
     - 25,685
   * - wrap1025
     - M = 16, N = 1,025, F = 2, so fold words close on consecutive symbols at
       the frame wrap. Then a restart at M = 32, N = 1,025, F = 2, timed so
       that the one-symbol word 64 closes three cycles after word 63 and the
       fold SRAM write is held a cycle.
     - 23,180
   * - control
     - Reads of every register, unknown opcodes, a write to a read-only
       register, reads and writes between slot beats while data flows, back to
       back control beats, a read while a status packet is pending, and a
       restart with a slot beat in the discard cycle.
     - 6,135
   * - lock
     - Primary on hypothesis 1 at -0.30 slot per beat. One-slot phase steps
       while locked (LOCK_THRESH = 0), from 19 to 0 and back, each loaded
       together with a slot beat, then a fade of one frame's marker with
       LOCK_THRESH = 40, a fresh pick of the same winner, a new fold and a new
       lock. The first pick is steered so that the primary slips -1 in the
       picker's merge cycle, and two of the steps fall on -1 slips. Then
       M = 16, N = 1,030 and a +1 step while locked, steered so that the old
       primary's test alone would pass first at its relative position 16.
       Every channel symbol is sent once and ``out_cw`` stays on the codeword
       start.
     - 40,968

The twelve runs take 447,501 cycles together, about 11 s in Verilator.

A second bench, ``ppm_fold_tb``, drives one partition alone with a slipping
M = 16 stream, resets and a restart. It checks every report word against its
own histogram and that ``rep_data`` is 0 while ``rep_valid`` is low, which the
top sees only on valid beats.

Every run also reads back what the acquisition sees, because the reports of
the partitions that lose the pick and the fold's peaks reach the ports no
other way. A read goes in place of a slot beat:

* REPORT_E0 to REPORT_E3 and REPORT_PHASE from 3 cycles after the fourth
  report of each round,
* PEAKS, OFFSET and STATUS from 2 cycles after each fold result,
* STATUS 6 cycles after each alignment switch.

The throughput window of the workload run carries no reads.

The restart run does not use W = 12 at M = 128, because twelve frames of
M = 128 take 123,000 cycles. The hazard is that stale frames are summed after
a restart. Before the restart the ring holds twelve L = 20 frames in every
slot, so any frame read too early is stale, and the frames-written count, the
pointer reset and the choice of the newest W slots are the same logic for every
W. W = 12 itself is run at M = 16, where the pointer also wraps.

Reference model
---------------

``model/ppm_model.py`` is a cycle-accurate model of the top's ports, with the
four partitions inside. It has one class per unit (tracker, partition, picker,
aligner, correlator, fold, control) with a step per cycle, and follows the
rules above exactly. Stage P is a one-cycle delay of all four inputs ahead of
the rest, and source cycles stay in ``in_`` cycles. ``model/cases.py`` writes the bench's case files and
``model/check_model.py`` replays every case through the model and checks its
outputs against invariants of this specification (constant latency, one data
beat per source cycle, M data slots between symbol flags, codeword starts a
whole number of frames apart, read responses six cycles after their requests,
and the share of data beats in the throughput window). ``make cases``
regenerates the files, ``make model-check`` runs the check, and
``make model-check-corrupt`` shows it failing on a case with one beat moved.
