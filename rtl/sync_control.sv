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
  input  logic        secondary_valid,     // secondary data beat in stage D
  input  logic        secondary_last,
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
    logic        pair;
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

  // Frame 0 of the fold only fills the correlators, because the acquire clear
  // leaves its first 15 correlations short of whole.
  always_comb begin
    tag_now.pair = counting && beat_last && fold_active;
    tag_now.fold = tag_now.pair && frame_now != 12'd0 && frame_now <= 12'(fold_count);
    tag_now.check = counting && beat_last && state == LOCKED && locked_frame_now && symbol_now == frame_offset;
    tag_now.index = symbol_now;
    tag_now.first_frame = frame_now == 12'd1;
    tag_now.last_frame = frame_now == 12'(fold_count);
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

  // SECONDARY PULSES
  // Pulses of secondary symbols that ended before the acquire clear are still
  // under way for two cycles after it and are not counted.
  logic [2:0] secondary_tags;
  logic       secondary_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      secondary_tags <= '0;
    end else begin
      secondary_tags[0] <= active_valid && secondary_valid && secondary_last;
      secondary_tags[1] <= secondary_tags[0] && !correlator_clear;
      secondary_tags[2] <= secondary_tags[1] && !correlator_clear;
    end
  end

  assign secondary_pulse = correlation_b_valid && secondary_tags[2];

  // PAIRING
  // Entry s of the fold takes correlator B's value of the secondary's own
  // symbol s. The balance counts secondary pulses less entries made, and the
  // last two secondary values are kept. An entry waits for its secondary pulse
  // until the next primary pulse, which only a secondary on another
  // hypothesis can miss.
  logic              primary_pulse;
  logic signed [11:0] balance;
  logic signed [11:0] balance_now;
  logic [7:0]        newest_b;
  logic [7:0]        older_b;
  logic [7:0]        newest_now;
  logic [7:0]        older_now;
  logic              held;
  tag_t              held_tag;
  logic [7:0]        held_a;
  logic              entry;
  logic              entry_held;
  tag_t              entry_tag;
  logic [7:0]        entry_a;
  logic [7:0]        entry_b;

  assign primary_pulse = correlation_a_valid && pulse_tag.pair;
  assign balance_now = (secondary_pulse && balance != 12'sh7FF) ? balance + 12'sd1 : balance;
  assign newest_now = secondary_pulse ? correlation_b : newest_b;
  assign older_now = secondary_pulse ? newest_b : older_b;
  assign entry_held = held && (balance_now > 0 || primary_pulse);
  assign entry = entry_held || (!held && primary_pulse && balance_now > 0);
  assign entry_tag = held ? held_tag : pulse_tag;
  assign entry_a = held ? held_a : correlation_a;
  assign entry_b = balance_now == 12'sd1 ? newest_now : balance_now == 12'sd2 ? older_now : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || restart || correlator_clear) begin
      balance <= 12'sd0;
      held <= 1'b0;
    end else begin
      balance <= (entry && balance_now != -12'sd2048) ? balance_now - 12'sd1 : balance_now;
      held <= primary_pulse && (held || balance_now <= 0) || held && !entry;
    end
  end

  always_ff @(posedge clk) begin
    if (secondary_pulse) begin
      newest_b <= correlation_b;
      older_b <= newest_b;
    end
    if (primary_pulse && (held || balance_now <= 0)) begin
      held_tag <= pulse_tag;
      held_a <= correlation_a;
    end
  end

  assign fold_valid = entry && entry_tag.fold;
  assign fold_index = entry_tag.index;
  assign fold_last_in_word = entry_tag.index[3:0] == 4'hF || entry_tag.frame_end;
  assign fold_first_frame = entry_tag.first_frame;
  assign fold_last_frame = entry_tag.last_frame;
  assign fold_frame_end = entry_tag.frame_end;
  assign fold_correlation_a = entry_a;
  assign fold_correlation_b = entry_b;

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
