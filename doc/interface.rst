Interface of the PPM synchronizer
=================================

The synchronizer ``ppm_sync`` takes the detector front-end's slot stream on its
west edge and sends aligned data beats with symbol and codeword flags to the
SCPPM decoder on its east edge. Configuration and status share those two
streams as flagged control beats. Inside, four identical partitions
``ppm_fold`` (``u_fold0`` to ``u_fold3``) fold the stream under one slot-rate
hypothesis each and report to the top. This note gives everything that is seen
at the ports of both levels, cycle by cycle where it matters. The cycle rules
behind the figures are derived in the specification (PPM synchronizer
specification).

Cycle *t* means the clock period whose closing edge samples the ports. A value
"on" a port in cycle *t* is sampled at the end of cycle *t*.

Top level ports
---------------

=============  =====  =====  ====  ==================================================
port           dir    width  edge  use
=============  =====  =====  ====  ==================================================
``clk``        in     1      west  the only clock, 1.1 GHz
``rst_n``      in     1      west  synchronous reset, active low
``in_valid``   in     1      west  a beat is on ``in_data``
``in_ctrl``    in     1      west  the beat is a control packet, not slots
``in_data``    in     64     west  16 slot counts, or a control packet
``out_valid``  out    1      east  a beat is on ``out_data``
``out_ctrl``   out    1      east  the beat is a read response or a status packet
``out_sym``    out    1      east  first data beat of a symbol
``out_cw``     out    1      east  first data beat of a codeword
``out_data``   out    64     east  16 data slots, or a packet
``scan_en``    in     1      west  scan shift enable
``scan_in``    in     12     west  scan chain inputs
``scan_out``   out    12     east  scan chain outputs
=============  =====  =====  ====  ==================================================

Lane *i* of a beat is ``data[4i+3:4i]``, a 4-bit photon count. Lane 0 is the
earliest slot. There is no back-pressure, so a beat with ``in_valid`` high is
taken whenever the block is out of reset.

Every top output comes from a register. While ``out_valid`` is low,
``out_ctrl``, ``out_sym``, ``out_cw`` and ``out_data`` are 0.
``scan_out`` is 0 in the RTL, since the chains are stitched after placement.

Beat acceptance
~~~~~~~~~~~~~~~

A beat on ``in_`` in cycle *t* is accepted when ``in_valid`` is high,
``rst_n`` is high in cycle *t* and was high in cycle *t* - 1, and cycle *t* is
not the discard cycle of a restart (below). An accepted beat with ``in_ctrl``
low is a slot beat. An accepted beat with ``in_ctrl`` high is a control beat.
Beats that are not accepted have no effect at all.

Data beats
~~~~~~~~~~

A data beat carries 16 consecutive data slots of one symbol, lane *i* holding
data position 16 *j* + *i* of data beat *j* (*j* = 0 to M/16 - 1). Guard slots
never leave. On a data beat ``out_valid`` is high and ``out_ctrl`` low.
``out_sym`` is high on data beat 0 of every symbol, and ``out_cw`` is high on
data beat 0 of the first symbol of a codeword while the frame is locked.
Between two ``out_sym`` flags there are exactly M data slots, except that a
restart or reset can cut the symbol in flight short.

The latency is constant. A data beat whose last real sample is on ``in_`` in
cycle *t* is on ``out_`` in cycle *t* + 6. The beat holding the last real
sample is the source beat of the data beat. At most one data beat completes
per slot beat, so every slot beat leaves at most one data beat, six cycles
later. No data beats leave until the first alignment exists.

Control beats
~~~~~~~~~~~~~

============  ======================================================
bits          field
============  ======================================================
[63:60]       opcode: 1 write, 2 read, any other value is ignored
[59:56]       0
[55:48]       register address
[47:32]       tag, returned in the read response
[31:0]        write data (ignored for a read)
============  ======================================================

A write on ``in_`` in cycle *t* takes effect at the end of cycle *t* + 2.
A read on ``in_`` in cycle *t* returns the register values as they stand in
cycle *t* + 2, that is after every write made in cycle *t* - 1 or earlier and
before any write made in cycle *t*. Its response is on ``out_`` in exactly
cycle *t* + 6. That cycle never holds a data beat, because a control beat
completes none.

Read response:

============  ======================================================
bits          field
============  ======================================================
[63:60]       4'h2
[59:56]       0
[55:48]       register address
[47:32]       tag of the request
[31:0]        read data
============  ======================================================

On a read response ``out_valid`` and ``out_ctrl`` are high and ``out_sym``
and ``out_cw`` are low.

Status packet
~~~~~~~~~~~~~

A status packet reports the acquisition state. It is raised on three events:

* frame start: data beat 0 of symbol 0 of a frame is in stage D while an
  alignment is active (once a frame, counted from the first symbol of the
  last fold),
* lock gained: the done pulse that enters LOCKED,
* lock lost: the check pulse that leaves it (the event is in the pulse's
  cycle).

The packet's fields are captured one cycle after the event, from the register
values in that cycle. The block holds one pending packet. A newer packet
replaces an older one that has not been sent. The pending packet leaves in the
first output cycle that holds no data beat and no read response, so it never
delays either.

============  =====================================================================
bits          field
============  =====================================================================
[63:60]       4'h3
[59:56]       event: 1 frame start, 2 lock gained, 3 lock lost
[55:54]       state: 0 WAIT, 1 SWITCH, 2 FOLD, 3 LOCKED
[53]          takeover: candidate B has taken over since the last pick
[52]          an alignment is active
[51:50]       primary hypothesis
[49:48]       secondary hypothesis
[47:40]       primary symbol phase
[39:32]       secondary symbol phase
[31:20]       frame offset (the symbol that ends the marker, 0 to N-1)
[19:8]        frame count since the start of the fold, modulo 4,096
[7:0]         correlation at the frame offset from the last lock check
============  =====================================================================

On a status packet ``out_valid`` and ``out_ctrl`` are high and ``out_sym``
and ``out_cw`` are low.

Registers
---------

Registers are 32 bits wide. Unlisted addresses read 0. Writes to unlisted
addresses and to read-only registers are ignored. Bits above a field are
ignored on a write and read as 0. A write to a register marked "restart"
restarts acquisition at both levels, even when the value is unchanged.

=======  ===============  ==========  =======  ========  ==================================================
address  name             bits        reset    restart   meaning
=======  ===============  ==========  =======  ========  ==================================================
0x00     ORDER            [1:0]       0        yes       M = 16, 32, 64, 128 for codes 0 to 3
0x01     FRAME_LEN        [11:0]      1023     yes       N - 1, frame length in symbols; below 1023 taken as 1023
0x02     WINDOW           [3:0]       1        yes       W, frames summed by the partitions; 0 taken as 1, above 12 as 12
0x03     FOLD             [4:0]       1        yes       F, frames folded; 0 taken as 1, above 16 as 16
0x04     FOLD_SHIFT       [2:0]       0        yes       right shift of each correlation before the fold; above 4 taken as 4
0x05     ACQ_THRESH       [7:0]       1        no        least fold peak that locks
0x06     LOCK_THRESH      [7:0]       1        no        least correlation that keeps lock
0x07     RESTART          none        none     yes       any write restarts; reads 0
0x08     RATE0            [23:0]      0        yes       slot rate of hypothesis 0, signed, 2^-24 slot per beat
0x09     RATE1            [23:0]      0        yes       hypothesis 1
0x0A     RATE2            [23:0]      0        yes       hypothesis 2
0x0B     RATE3            [23:0]      0        yes       hypothesis 3
0x10     STATUS           see below   0        RO        acquisition state
0x11     OFFSET           see below   0        RO        frame offset and symbol counter
0x12     PEAKS            see below   0        RO        result of the last fold
0x14     REPORT_E0        [24:0]      0        RO        least guard energy in partition 0's last report
0x15     REPORT_E1        [24:0]      0        RO        partition 1
0x16     REPORT_E2        [24:0]      0        RO        partition 2
0x17     REPORT_E3        [24:0]      0        RO        partition 3
0x18     REPORT_PHASE     see below   0        RO        best phases of the four last reports
=======  ===============  ==========  =======  ========  ==================================================

A register reads back the value that took effect, after the limits in the
table. With ``PHASE_BINS`` = 80 a write of ORDER code 3 is taken as code 2.
RATE reads back the 24-bit field with bits [31:24] at 0.

STATUS (0x10):

=======  ===================================================================
bits     field
=======  ===================================================================
[1:0]    state: 0 WAIT, 1 SWITCH, 2 FOLD, 3 LOCKED
[2]      an alignment is active
[3]      takeover: candidate B has taken over since the last pick
[4]      an alignment change is pending
[5]      locked frame: set at the end of a frame start's cycle in LOCKED, 0 whenever the
         state is not LOCKED (``out_cw`` is sent in a locked frame)
[7:6]    primary hypothesis
[9:8]    secondary hypothesis
[17:10]  primary symbol phase
[25:18]  secondary symbol phase
[29:26]  fresh reports: bit *h* is set when partition *h* has reported in WAIT
[31:30]  0
=======  ===================================================================

OFFSET (0x11):

=======  ===================================================================
bits     field
=======  ===================================================================
[11:0]   frame offset, candidate A's argmax from the last completed fold
[23:12]  symbol counter *n* of the primary, 0 to N - 1
[31:24]  correlation at the frame offset from the last lock check
=======  ===================================================================

PEAKS (0x12):

=======  ===================================================================
bits     field
=======  ===================================================================
[7:0]    candidate A's peak fold sum from the last completed fold
[15:8]   candidate B's peak fold sum from the last completed fold
[27:16]  candidate B's argmax from the last completed fold
[31:28]  0
=======  ===================================================================

REPORT_PHASE (0x18) holds the best phase of each partition's last report:
partition *h* in bits [8h+7:8h].

The read-only registers are cleared by reset and by a restart.

Concurrent requests
-------------------

Where two requests can meet on one resource, the outcome is fixed as follows.

* A data beat and a read response never meet on the output, because a control
  beat completes no data beat. A status packet waits for a free output cycle.
* A read request while a status packet is pending: the read response keeps its
  fixed cycle and the status packet takes the next free cycle.
* Control beats back to back are served in order, one per cycle. A write in
  cycle *t* is seen by a read in cycle *t* + 1 and not by a read in cycle *t*.
* A restarting write in cycle *t*: the slot beat in cycle *t* + 1 is discarded
  and carries no data into either level. A control beat in cycle *t* + 1 is
  still served, and a read in cycle *t* + 1 sees the restarted state. Slot
  beats from cycle *t* + 2 on run under the new setting. Data beats whose
  source beat came before the write still leave, composed under the old
  setting.
* A restarting write during a partition's window pass or report cancels them.
  A report already on ``rep_data`` is cut off, and the top never takes a cut
  report.
* A restarting write during a fold aborts the fold, and no result follows.
* A reset during a window pass or a fold aborts it in the same way.
* In each partition the frame dump and the window pass share the ring SRAMs.
  They never overlap, because the pass and its report end 517 cycles after a
  frame end and the next frame end is at least 1,205 cycles later.
* The marker fold's read-modify-write of one word finishes long before the same
  word is read again, which happens only one frame (at least 1,024 symbols)
  later. Two consecutive words may close on consecutive symbols, and they are
  kept apart by two word buffers. The peak search reads the words as they are
  written and adds no access of its own.

Partition ports
---------------

=====================  =====  =====  ===================================================
port                   dir    width  use
=====================  =====  =====  ===================================================
``clk``                in     1      clock
``rst_n``              in     1      reset from the top's reset register
``slot_valid``         in     1      a slot beat is on ``slot_data``
``slot_wrap``          in     1      the tracker wraps after this beat (a symbol ends)
``slot_base``          in     8      bin of lane 0 of this beat, 0 to L - 1
``slot_data``          in     64     16 slot counts
``cfg_order``          in     2      order code
``cfg_frame_syms``     in     12     N - 1
``cfg_window``         in     4      W, 1 to 12
``cfg_restart``        in     1      one-cycle restart pulse
``rep_valid``          out    1      a report word is on ``rep_data``
``rep_data``           out    16     report word
``scan_en``            in     1      scan shift enable
``scan_in``            in     12     scan chain inputs
``scan_out``           out    12     scan chain outputs
=====================  =====  =====  ===================================================

Every partition input is registered at the pin and every output comes from a
register. The top drives ``slot_`` from its stage I registers and ``cfg_`` from
its configuration registers. The ``cfg_`` values are static between restarts.
``cfg_restart`` is high for exactly one cycle. A reset of the partition does
everything that ``cfg_restart`` does.

Lane *i* of a slot beat samples bin (``slot_base`` + *i*) mod L. Bins L and
above are never hit.

A partition's frame is N wraps of its tracker. The beat whose ``slot_wrap``
completes the N-th symbol since the restart (or since the last frame end) is
the last beat of the frame. The cycle in which that beat is on the ``slot_``
pins is the frame end, cycle *c*.

Report
~~~~~~

When the partition has written at least W frames since its last restart,
``rep_valid`` is high for exactly five consecutive cycles from cycle *c* + 512,
one word a cycle:

====  =========================================
word  ``rep_data``
====  =========================================
w0    {best phase [7:0], second phase [7:0]}
w1    {7'b0, best energy [24:16]}
w2    best energy [15:0]
w3    {7'b0, second energy [24:16]}
w4    second energy [15:0]
====  =========================================

The best phase has the least guard-window energy E, the lowest phase winning a
tie. The second phase has the least E among the other phases, again the lowest
winning a tie. Otherwise ``rep_valid`` is low and ``rep_data`` is 0.

If ``cfg_restart`` is on the pin in cycle *r*, the partition restarts at the
end of cycle *r* + 1. Slot beats on the pins from cycle *r* + 1 on count into
its new first frame, and ``rep_valid`` is low from cycle *r* + 2 until the next
report, which cuts off a report in progress.

Test cases
----------

Each bench run reads a pair of text files from ``tests/cases``, written by the
reference model (``make cases``). Both are in ``$readmemh`` format with one
line per cycle from cycle 0. Lines starting with ``//`` are comments, and the
first line of each file names the command that wrote it.

``NAME.stim`` has 18 hex digits (72 bits) per line:

=======  ==============================================================
bits     field
=======  ==============================================================
[71]     end marker: this line and the lines after it are not applied
[70]     throughput window: the cycle is inside the measurement window
[69:67]  0
[66]     ``rst_n``
[65]     ``in_ctrl``
[64]     ``in_valid``
[63:0]   ``in_data``
=======  ==============================================================

``scan_en`` and ``scan_in`` are held at 0.

``NAME.expect`` has 24 hex digits (96 bits) per line, one for each stimulus
line, with the same cycle numbering:

=======  ===========================================================================
bits     field
=======  ===========================================================================
[95:72]  source cycle of a data beat (the cycle its source beat was on ``in_``),
         24'hFFFFFF on any other line
[71]     end marker
[70]     not compared: the outputs of this cycle are not checked
[69]     0
[68]     status packet: compared by order and content, not by cycle
[67]     ``out_cw``
[66]     ``out_sym``
[65]     ``out_ctrl``
[64]     ``out_valid``
[63:0]   ``out_data``
=======  ===========================================================================

The bench compares every output in every cycle against the expected line,
except on lines marked not compared, on lines that hold a status packet and in
cycles in which the design sends a status packet (``out_ctrl`` high with
``out_data[63:60]`` = 3). The design's status packets are collected and must
equal the expected ones, in order and content. A design status packet in a
cycle whose expected line holds a data beat or a read response is an error.

The cycles before the first reset has acted are marked not compared.
