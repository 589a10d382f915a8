// Acquisition state machine, stage D counters and flags, fold feed and lock check.
module sync_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        acquire_load,
  input  logic        switch_now,
  input  logic        pending_track,
  input  logic        active_valid,
  input  logic [11:0] frame_length,        // N - 1
  input  logic [4:0]  fold_count,
  input  logic [7:0]  acquire_threshold,
  input  logic [7:0]  lock_threshold,
  input  logic        beat_valid,          // primary data beat in stage D
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic        beat_start,
  input  logic        correlator_clear,
  input  logic        correlation_a_valid,
  input  logic [7:0]  correlation_a,
  input  logic        correlation_b_valid,
  input  logic [7:0]  correlation_b,
  input  logic        fold_done,
  input  logic [7:0]  fold_peak_a,
  input  logic [7:0]  fold_peak_b,
  input  logic [11:0] fold_offset_a,
  input  logic [11:0] fold_offset_b,
  output logic [1:0]  state,
  output logic        takeover,
  output logic        locked_frame,
  output logic [11:0] symbol,
  output logic [11:0] frame,
  output logic [11:0] frame_offset,
  output logic [7:0]  check_value,
  output logic [7:0]  peak_a,
  output logic [7:0]  peak_b,
  output logic [11:0] offset_b,
  output logic        codeword,            // out_cw of the stage D beat
  output logic        takeover_load,
  output logic        fold_valid,
  output logic [11:0] fold_index,
  output logic        fold_last_in_word,
  output logic        fold_first_frame,
  output logic        fold_last_frame,
  output logic        fold_frame_end,
  output logic [7:0]  fold_correlation_a,
  output logic [7:0]  fold_correlation_b,
  output logic [1:0]  status_event         // event of the cycle before
);

  localparam logic [1:0] WAIT = 2'd0;
  localparam logic [1:0] SWITCH = 2'd1;
  localparam logic [1:0] FOLD = 2'd2;
  localparam logic [1:0] LOCKED = 2'd3;

  localparam logic [1:0] EVENT_FRAME = 2'd1;
  localparam logic [1:0] EVENT_GAINED = 2'd2;
  localparam logic [1:0] EVENT_LOST = 2'd3;

  logic [1:0] state_next;
  logic       takeover_next;

  // STAGE D COUNTERS
  // The first data beat after an acquire switch is symbol 0 of frame 0.
  logic        counting;
  logic [11:0] symbol_now;
  logic [11:0] frame_now;
  logic        frame_wrap;
  logic        frame_start;
  logic        locked_frame_now;
  logic [11:0] codeword_symbol;
  logic        fold_started;
  logic        fold_active;

  assign counting = active_valid && beat_valid;
  assign symbol_now = beat_start ? 12'd0 : symbol;
  assign frame_now = beat_start ? 12'd0 : frame;
  assign frame_wrap = symbol_now == frame_length;
  assign frame_start = counting && beat_first && symbol_now == 12'd0;
  assign locked_frame_now = frame_start ? state == LOCKED : locked_frame;
  assign codeword_symbol = (frame_offset == frame_length) ? 12'd0 : frame_offset + 12'd1;
  assign codeword = counting && beat_first && state == LOCKED && locked_frame_now && symbol_now == codeword_symbol;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      symbol <= 12'd0;
      frame <= 12'd0;
    end else if (counting) begin
      if (beat_last) begin
        symbol <= frame_wrap ? 12'd0 : symbol_now + 12'd1;
        frame <= frame_wrap ? frame_now + 12'd1 : frame_now;
      end else begin
        symbol <= symbol_now;
        frame <= frame_now;
      end
    end
  end

  // The locked-frame flag drops as soon as the state leaves LOCKED.
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      locked_frame <= 1'b0;
    end else begin
      locked_frame <= (counting ? locked_frame_now : locked_frame) && state_next == LOCKED;
    end
  end

  // SYMBOL TAGS
  // A symbol's correlation pulse comes three cycles after its last data beat
  // is in stage D, so the symbol's fold and lock tags travel alongside.
  typedef struct packed {
    logic        fold;
    logic        check;
    logic [11:0] index;
    logic        first_frame;
    logic        last_frame;
    logic        frame_end;
  } tag_t;

  tag_t tag_now;
  tag_t tags [3];
  tag_t pulse_tag;           // tag alongside the correlation pulse

  always_comb begin
    tag_now.fold = counting && beat_last && fold_active && frame_now < 12'(fold_count);
    tag_now.check = counting && beat_last && state == LOCKED && locked_frame_now && symbol_now == frame_offset;
    tag_now.index = symbol_now;
    tag_now.first_frame = frame_now == 12'd0;
    tag_now.last_frame = frame_now == 12'(fold_count) - 12'd1;
    tag_now.frame_end = frame_wrap;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      tags[0] <= '0;
      tags[1] <= '0;
      tags[2] <= '0;
    end else begin
      tags[0] <= tag_now;
      tags[1] <= tags[0];
      tags[2] <= tags[1];
    end
  end

  assign pulse_tag = tags[2];

  // FOLD FEED
  logic [7:0] last_correlation_b;

  always_ff @(posedge clk) begin
    if (!rst_n || correlator_clear) begin
      last_correlation_b <= 8'd0;
    end else if (correlation_b_valid) begin
      last_correlation_b <= correlation_b;
    end
  end

  assign fold_valid = correlation_a_valid && pulse_tag.fold;
  assign fold_index = pulse_tag.index;
  assign fold_last_in_word = pulse_tag.index[3:0] == 4'hF || pulse_tag.frame_end;
  assign fold_first_frame = pulse_tag.first_frame;
  assign fold_last_frame = pulse_tag.last_frame;
  assign fold_frame_end = pulse_tag.frame_end;
  assign fold_correlation_a = correlation_a;
  assign fold_correlation_b = correlation_b_valid ? correlation_b : last_correlation_b;

  // The fold runs from the first data beat after an acquire switch to its
  // done pulse.
  assign fold_active = (counting && beat_start) || (fold_started && !fold_done);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      fold_started <= 1'b0;
    end else begin
      fold_started <= fold_active;
    end
  end

  // DECISIONS
  logic fold_result;
  logic lock_gained;
  logic lock_check;
  logic lock_lost;

  assign fold_result = fold_done && state == FOLD;
  assign takeover_load = fold_result && fold_peak_b > fold_peak_a && !takeover;
  assign lock_gained = fold_result && !takeover_load && fold_peak_a >= acquire_threshold;
  assign lock_check = correlation_a_valid && pulse_tag.check && state == LOCKED;
  assign lock_lost = lock_check && correlation_a < lock_threshold;

  // STATE
  always_comb begin
    state_next = state;
    takeover_next = takeover;
    case (state)
      WAIT: begin
        if (acquire_load) begin
          state_next = SWITCH;
          takeover_next = 1'b0;
        end
      end
      SWITCH: begin
        if (switch_now && !pending_track) begin
          state_next = FOLD;
        end
      end
      FOLD: begin
        if (takeover_load) begin
          state_next = SWITCH;
          takeover_next = 1'b1;
        end else if (lock_gained) begin
          state_next = LOCKED;
        end else if (fold_done) begin
          state_next = WAIT;
        end
      end
      default: begin
        if (lock_lost) begin
          state_next = WAIT;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      state <= WAIT;
      takeover <= 1'b0;
    end else begin
      state <= state_next;
      takeover <= takeover_next;
    end
  end

  // RESULTS
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      frame_offset <= 12'd0;
      peak_a <= 8'd0;
      peak_b <= 8'd0;
      offset_b <= 12'd0;
    end else if (fold_done) begin
      frame_offset <= fold_offset_a;
      peak_a <= fold_peak_a;
      peak_b <= fold_peak_b;
      offset_b <= fold_offset_b;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      check_value <= 8'd0;
    end else if (lock_check) begin
      check_value <= correlation_a;
    end
  end

  // STATUS EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      status_event <= 2'd0;
    end else if (lock_gained) begin
      status_event <= EVENT_GAINED;
    end else if (lock_lost) begin
      status_event <= EVENT_LOST;
    end else if (frame_start) begin
      status_event <= EVENT_FRAME;
    end else begin
      status_event <= 2'd0;
    end
  end

endmodule
