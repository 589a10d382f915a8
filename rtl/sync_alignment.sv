// Active and pending alignments, switch test and data-beat completion at stage I.
module sync_alignment (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                restart,
  input  logic                accept,                 // slot beat accepted this cycle
  input  logic [1:0]          order,
  input  logic [3:0][1:0]     slip,
  input  logic [3:0][1:0]     previous_slip,
  input  logic                acquire_load,
  input  logic [1:0][1:0]     acquire_hypothesis,     // index 0 primary, 1 secondary
  input  logic [1:0][7:0]     acquire_phase,
  input  logic [1:0][9:0]     acquire_relative,       // for the base after this cycle
  input  logic                takeover_load,
  input  logic                track_load,
  input  logic                track_up,               // new primary phase is one slot later
  output logic [3:0]          inhibit,
  output logic                switch_now,
  output logic                active_valid,
  output logic [1:0][1:0]     active_hypothesis,
  output logic [1:0][7:0]     active_phase,
  output logic                pending_valid,
  output logic                pending_track,
  output logic [1:0]          beat_valid,
  output logic [1:0][2:0]     beat_index,
  output logic [1:0]          beat_last,
  output logic [1:0][4:0]     beat_current_shift,     // data lane i takes current lane i + 1 - shift
  output logic [1:0][4:0]     beat_previous_shift,    // data lane i takes previous lane i + shift
  output logic                beat_start,
  output logic                beat_clear
);

  // Relative positions are kept in [-G, M - 1]: guard positions of the
  // symbol before are negative, so a beat's window needs no wrap.
  typedef logic signed [9:0] relative_t;

  typedef struct packed {
    logic       complete;
    logic [2:0] index;
    logic       last;
    logic       passes_first;   // a +1 slip also passes the end of data beat 0
    logic [4:0] current_shift;
    logic [4:0] previous_shift;
  } completion_t;

  // ORDER
  relative_t  data_length;
  relative_t  symbol_length;
  relative_t  guard_length;
  logic [2:0] last_index;

  assign data_length = relative_t'(16 << order);
  assign symbol_length = relative_t'(20 << order);
  assign guard_length = relative_t'(4 << order);
  assign last_index = 3'((1 << order) - 1);

  function automatic relative_t slip_value(input logic [1:0] code);
    return relative_t'($signed(code));
  endfunction

  // The three steps are formed in parallel and the slip only selects, so a
  // late slip or accept does not start an adder chain.
  function automatic relative_t advanced(input relative_t position, input logic [1:0] code);
    relative_t short_step;
    relative_t nominal_step;
    relative_t long_step;
    short_step = position >= data_length - 10'sd15 ? position + 10'sd15 - symbol_length : position + 10'sd15;
    nominal_step = position >= data_length - 10'sd16 ? position + 10'sd16 - symbol_length : position + 10'sd16;
    long_step = position >= data_length - 10'sd17 ? position + 10'sd17 - symbol_length : position + 10'sd17;
    case (code)
      2'b01: return long_step;
      2'b11: return short_step;
      default: return nominal_step;
    endcase
  endfunction

  // One slot later in phase is one slot earlier in relative position.
  function automatic relative_t moved(input relative_t position, input logic up);
    if (up) begin
      return (position - 10'sd1 < -guard_length) ? position - 10'sd1 + symbol_length : position - 10'sd1;
    end
    return (position + 10'sd1 >= data_length) ? position + 10'sd1 - symbol_length : position + 10'sd1;
  endfunction

  // The next beat would start on the last slot of a data beat that is not
  // the symbol's last, so a +1 slip would complete two data beats at once.
  function automatic logic blocks_up(input relative_t position, input logic [1:0] code);
    relative_t sum;
    sum = position + 10'sd16 + slip_value(code);
    return sum >= 0 && sum[3:0] == 4'hF && sum < data_length - 10'sd16;
  endfunction

  function automatic completion_t completion(input relative_t position, input logic [1:0] code,
                                             input logic [1:0] previous_code);
    completion_t result;
    relative_t   last_owned;
    relative_t   offset;
    logic        full;

    last_owned = position + slip_value(code);
    full = last_owned >= data_length;
    result.complete = last_owned >= 0 && (full || !(code == 2'b11 && last_owned[3:0] == 4'hF));
    result.index = full ? last_index : last_owned[6:4];
    result.last = result.index == last_index;
    result.passes_first = code == 2'b01 && last_owned == 10'sd16;
    offset = full ? 10'sd15 : relative_t'({6'd0, last_owned[3:0]}) - slip_value(code);
    result.current_shift = 5'(offset + 10'sd1);
    result.previous_shift = 5'(10'sd16 + slip_value(previous_code) - offset);
    return result;
  endfunction

  // STATE
  logic [1:0][1:0] pending_hypothesis;
  logic [1:0][7:0] pending_phase;
  relative_t active_relative [2];
  relative_t pending_relative [2];
  logic      armed;
  logic      last_switch_track;
  logic [1:0] synced;

  // INHIBIT
  // Only the primaries hold off a +1 slip. With the secondaries included, two
  // alignments on one hypothesis at M = 128 can block every beat of a symbol
  // and stop the tracker. The secondary then completes only the later of two
  // data beats, which costs correlator B one data beat.
  logic [2:0] active_blocks;
  logic [2:0] pending_blocks;

  always_comb begin
    active_blocks = {blocks_up(active_relative[0], 2'b01),
                     blocks_up(active_relative[0], 2'b00),
                     blocks_up(active_relative[0], 2'b11)};
    pending_blocks = {blocks_up(pending_relative[0], 2'b01),
                      blocks_up(pending_relative[0], 2'b00),
                      blocks_up(pending_relative[0], 2'b11)};
  end

  always_comb begin
    for (int tracker = 0; tracker < 4; tracker++) begin
      logic [1:0] select;
      select = slip[tracker] == 2'b01 ? 2'd2 : slip[tracker] == 2'b11 ? 2'd0 : 2'd1;
      inhibit[tracker] = (active_valid && active_hypothesis[0] == 2'(tracker) && active_blocks[select])
                         || (pending_valid && pending_hypothesis[0] == 2'(tracker) && pending_blocks[select]);
    end
  end

  // SWITCH TEST
  // A track switch also waits for the new primary to sit in the guard or on
  // its first slot. After a +1 step at M = 16 the beat at the old primary's
  // first guard slot would otherwise complete data beat 0 of the same symbol
  // a second time.
  assign switch_now = accept && pending_valid && armed && (!active_valid || active_relative[0] <= 0)
                      && (!pending_track || pending_relative[0] <= 0);

  // COMPLETION
  completion_t active_completion [2];
  completion_t pending_completion [2];
  completion_t [1:0] used;
  logic [1:0]  synced_now;
  logic [1:0]  send;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      active_completion[slot] = completion(active_relative[slot], slip[active_hypothesis[slot]],
                                           previous_slip[active_hypothesis[slot]]);
      pending_completion[slot] = completion(pending_relative[slot], slip[pending_hypothesis[slot]],
                                            previous_slip[pending_hypothesis[slot]]);
      used[slot] = switch_now ? pending_completion[slot] : active_completion[slot];
      synced_now[slot] = synced[slot] && !switch_now;
      send[slot] = accept && (active_valid || switch_now) && used[slot].complete
                   && (used[slot].index == 3'd0 || used[slot].passes_first || synced_now[slot]);
    end
  end

  // NEXT ALIGNMENTS
  logic       active_valid_next;
  logic [1:0][1:0] active_hypothesis_next;
  logic [1:0][7:0] active_phase_next;
  relative_t  active_relative_next [2];
  relative_t  active_relative_step [2];
  relative_t  pending_relative_step [2];
  logic [7:0] track_phase;
  relative_t  track_relative;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      pending_relative_step[slot] = accept ? advanced(pending_relative[slot], slip[pending_hypothesis[slot]])
                                           : pending_relative[slot];
    end
    if (switch_now) begin
      active_valid_next = 1'b1;
      active_hypothesis_next = pending_hypothesis;
      active_phase_next = pending_phase;
      active_relative_next[0] = pending_relative_step[0];
      active_relative_next[1] = pending_relative_step[1];
    end else begin
      active_valid_next = active_valid;
      active_hypothesis_next = active_hypothesis;
      active_phase_next = active_phase;
      active_relative_next[0] = active_relative_step[0];
      active_relative_next[1] = active_relative_step[1];
    end
  end

  // Takeover and tracking loads start from the active pair as registered,
  // because neither can meet a switch: takeover comes in FOLD with nothing
  // pending, and a track request comes a frame after the last switch.
  relative_t track_relative_hold;
  relative_t track_relative_step;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      active_relative_step[slot] = accept ? advanced(active_relative[slot], slip[active_hypothesis[slot]])
                                          : active_relative[slot];
    end
    track_relative_hold = moved(active_relative[0], track_up);
    track_relative_step = moved(advanced(active_relative[0], slip[active_hypothesis[0]]), track_up);
    track_relative = accept ? track_relative_step : track_relative_hold;
    if (track_up) begin
      track_phase = (10'(active_phase[0]) + 10'd1 == symbol_length) ? 8'd0 : active_phase[0] + 8'd1;
    end else begin
      track_phase = (active_phase[0] == 8'd0) ? 8'(symbol_length - 10'sd1) : active_phase[0] - 8'd1;
    end
  end

  // ALIGNMENT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      active_valid <= 1'b0;
      pending_valid <= 1'b0;
      pending_track <= 1'b0;
      armed <= 1'b0;
      last_switch_track <= 1'b0;
    end else begin
      active_valid <= active_valid_next;
      if (switch_now) begin
        last_switch_track <= pending_track;
      end
      if (acquire_load || takeover_load) begin
        pending_valid <= 1'b1;
        pending_track <= 1'b0;
        armed <= 1'b0;
      end else if (track_load) begin
        pending_valid <= 1'b1;
        pending_track <= 1'b1;
        armed <= 1'b0;
      end else if (switch_now) begin
        pending_valid <= 1'b0;
        armed <= 1'b0;
      end else if (accept && pending_valid) begin
        armed <= 1'b1;
      end
    end
  end

  // The active pair reads as 0 after a reset or restart.
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      active_hypothesis <= '0;
      active_phase <= '0;
    end else begin
      active_hypothesis <= active_hypothesis_next;
      active_phase <= active_phase_next;
    end
  end

  always_ff @(posedge clk) begin
    active_relative[0] <= active_relative_next[0];
    active_relative[1] <= active_relative_next[1];
    if (acquire_load) begin
      pending_hypothesis <= acquire_hypothesis;
      pending_phase <= acquire_phase;
      pending_relative[0] <= relative_t'(acquire_relative[0]);
      pending_relative[1] <= relative_t'(acquire_relative[1]);
    end else if (takeover_load) begin
      pending_hypothesis <= {active_hypothesis[0], active_hypothesis[1]};
      pending_phase <= {active_phase[0], active_phase[1]};
      pending_relative[0] <= active_relative_step[1];
      pending_relative[1] <= active_relative_step[0];
    end else if (track_load) begin
      pending_hypothesis <= active_hypothesis;
      pending_phase <= {active_phase[1], track_phase};
      pending_relative[0] <= track_relative;
      pending_relative[1] <= active_relative_step[1];
    end else begin
      pending_relative[0] <= pending_relative_step[0];
      pending_relative[1] <= pending_relative_step[1];
    end
  end

  // SYMBOL START WAIT
  // A symbol starts with the completion of its data beat 0, or with data beat
  // 1 where a +1 slip passes the end of data beat 0 in the same beat. Only a
  // secondary meets that, and correlator B then misses data beat 0 as it
  // misses any earlier data beat of a double completion; the secondary's
  // symbol count stays with its symbols.
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      synced <= 2'b00;
    end else if (accept) begin
      synced <= send | synced_now;
    end
  end

  // STAGE I CONTROLS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 2'b00;
      beat_start <= 1'b0;
      beat_clear <= 1'b0;
    end else begin
      beat_valid <= send;
      beat_start <= send[0] && !synced_now[0] && (switch_now ? !pending_track : !last_switch_track);
      beat_clear <= switch_now && !pending_track;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      beat_index[slot] <= used[slot].index;
      beat_last[slot] <= used[slot].last;
      beat_current_shift[slot] <= used[slot].current_shift;
      beat_previous_shift[slot] <= used[slot].previous_shift;
    end
  end

endmodule
