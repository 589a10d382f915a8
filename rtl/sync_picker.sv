// Candidate picker over the four partition reports, and the tracking request.
module sync_picker (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                restart,
  input  logic [1:0]          order,
  input  logic                state_wait,
  input  logic                state_locked,
  input  logic [3:0]          take,
  input  logic [3:0][7:0]     incoming_phase,
  input  logic [3:0][7:0]     best_phase,
  input  logic [3:0][7:0]     second_phase,
  input  logic [3:0][24:0]    best_energy,
  input  logic [3:0][24:0]    second_energy,
  input  logic [3:0][24:0]    next_best_energy,     // report buffers in the next cycle
  input  logic [3:0][24:0]    next_second_energy,
  input  logic                accept,
  input  logic [3:0][7:0]     base,
  input  logic [3:0][1:0]     slip,
  input  logic                primary_valid,
  input  logic [1:0]          primary_hypothesis,
  output logic [3:0]          fresh,
  output logic                acquire_load,
  output logic [1:0][1:0]     acquire_hypothesis,
  output logic [1:0][7:0]     acquire_phase,
  output logic [1:0][9:0]     acquire_relative,
  output logic                track_load,
  output logic                track_up
);

  typedef logic signed [9:0] relative_t;

  // Candidates sort by energy, then partition, then best before second, so
  // the key {energy, partition, second} never ties.
  typedef struct packed {
    logic [24:0] energy;
    logic [1:0]  partition;
    logic        second;
    logic [7:0]  phase;
    relative_t   held;       // for the tracker base of this cycle
    relative_t   stepped;    // for the base after a beat accepted in this cycle
  } candidate_t;

  function automatic logic ranks_ahead(input candidate_t left, input candidate_t right);
    return {left.energy, left.partition, left.second} < {right.energy, right.partition, right.second};
  endfunction

  // ORDER
  // The picker works from its own copy of the order, which keeps the sizes
  // off the order register's wide fanout. The copy lags a restart by one
  // cycle, and no report can be taken that soon after one.
  logic [1:0] picker_order;
  relative_t  data_length;
  relative_t  symbol_length;
  relative_t  guard_length;

  always_ff @(posedge clk) begin
    picker_order <= order;
  end

  assign data_length = relative_t'(16 << picker_order);
  assign symbol_length = relative_t'(20 << picker_order);
  assign guard_length = relative_t'(4 << picker_order);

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

  // Relative position of a phase against a tracker base, brought into [-G, M - 1].
  function automatic relative_t relative(input logic [7:0] tracker_base, input logic [7:0] phase,
                                         input relative_t step);
    relative_t sum;
    sum = relative_t'({2'b00, tracker_base}) - relative_t'({2'b00, phase}) + step;
    if (sum < -guard_length) begin
      return sum + symbol_length;
    end
    if (sum >= data_length + symbol_length) begin
      return sum - 2 * symbol_length;
    end
    if (sum >= data_length) begin
      return sum - symbol_length;
    end
    return sum;
  endfunction

  // FRESH REPORTS
  logic trigger;

  assign trigger = state_wait && (fresh | take) == 4'hF && fresh != 4'hF;

  always_ff @(posedge clk) begin
    if (!rst_n || restart || acquire_load) begin
      fresh <= 4'h0;
    end else if (state_wait) begin
      fresh <= fresh | take;
    end
  end

  // CANDIDATES
  // Both forms of each relative position are registered, and the merge stage
  // picks one with the accept of the pair cycle, so the accept starts no
  // path in the pair stage.
  candidate_t candidate [4][2];

  always_comb begin
    for (int partition = 0; partition < 4; partition++) begin
      relative_t step;
      step = 10'sd16 + relative_t'($signed(slip[partition]));
      candidate[partition][0] = '{best_energy[partition], 2'(partition), 1'b0, best_phase[partition],
                                  relative(base[partition], best_phase[partition], 10'sd0),
                                  relative(base[partition], best_phase[partition], step)};
      candidate[partition][1] = '{second_energy[partition], 2'(partition), 1'b1, second_phase[partition],
                                  relative(base[partition], second_phase[partition], 10'sd0),
                                  relative(base[partition], second_phase[partition], step)};
    end
  end

  // PAIR ORDER
  // The three compares of a pair are made a cycle ahead from the buffers'
  // next values, so that the pair stage only selects.
  typedef struct packed {
    logic [24:0] energy;
    logic [1:0]  partition;
    logic        second;
  } key_t;

  key_t       next_key [4][2];
  logic [1:0] high_first;         // high partition's best ahead of the low one's
  logic [1:0] low_over_second;    // low best ahead of high second
  logic [1:0] high_over_second;   // high best ahead of low second

  always_comb begin
    for (int partition = 0; partition < 4; partition++) begin
      next_key[partition][0] = '{next_best_energy[partition], 2'(partition), 1'b0};
      next_key[partition][1] = '{next_second_energy[partition], 2'(partition), 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      high_first[pair] <= next_key[2 * pair + 1][0] < next_key[2 * pair][0];
      low_over_second[pair] <= next_key[2 * pair][0] < next_key[2 * pair + 1][1];
      high_over_second[pair] <= next_key[2 * pair + 1][0] < next_key[2 * pair][1];
    end
  end

  // PAIR STAGE
  // The two lists of a pair are each sorted, so three compares give the
  // least two of the pair. The reports are read in the cycle after the
  // trigger, when the last one is in its buffer. The three compares of the
  // merge are made here too, so that the merge stage only selects.
  logic       pair_load;
  logic       merge_valid;
  candidate_t pair_first [2];
  candidate_t pair_second [2];
  candidate_t pair_first_next [2];
  candidate_t pair_second_next [2];
  logic       pair_accept;
  logic       merge_high_first;        // high pair's first ahead of the low pair's
  logic       merge_low_over_second;   // low pair's first ahead of high pair's second
  logic       merge_high_over_second;  // high pair's first ahead of low pair's second
  logic       pair_clk;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      candidate_t low_best;
      candidate_t low_second;
      candidate_t high_best;
      candidate_t high_second;
      low_best = candidate[2 * pair][0];
      low_second = candidate[2 * pair][1];
      high_best = candidate[2 * pair + 1][0];
      high_second = candidate[2 * pair + 1][1];
      if (high_first[pair]) begin
        pair_first_next[pair] = high_best;
        pair_second_next[pair] = low_over_second[pair] ? low_best : high_second;
      end else begin
        pair_first_next[pair] = low_best;
        pair_second_next[pair] = high_over_second[pair] ? high_best : low_second;
      end
    end
  end

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_load),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_first[0] <= pair_first_next[0];
    pair_first[1] <= pair_first_next[1];
    pair_second[0] <= pair_second_next[0];
    pair_second[1] <= pair_second_next[1];
    pair_accept <= accept;
    merge_high_first <= ranks_ahead(pair_first_next[1], pair_first_next[0]);
    merge_low_over_second <= ranks_ahead(pair_first_next[0], pair_second_next[1]);
    merge_high_over_second <= ranks_ahead(pair_first_next[1], pair_second_next[0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      pair_load <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      pair_load <= trigger;
      merge_valid <= pair_load;
    end
  end

  // MERGE STAGE
  // The pending alignment is loaded from here at the end of the cycle, with
  // positions for the base of the next cycle.
  function automatic relative_t caught_up(input candidate_t entry, input logic held_accept,
                                          input logic now_accept, input logic [1:0] now_slip);
    relative_t position;
    position = held_accept ? entry.stepped : entry.held;
    return now_accept ? advanced(position, now_slip) : position;
  endfunction

  relative_t  first_relative [2];
  relative_t  second_relative [2];
  candidate_t merged_first;
  candidate_t merged_second;
  relative_t  merged_first_relative;
  relative_t  merged_second_relative;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      candidate_t first_entry;
      candidate_t second_entry;
      first_entry = pair_first[pair];
      second_entry = pair_second[pair];
      first_relative[pair] = caught_up(first_entry, pair_accept, accept, slip[first_entry.partition]);
      second_relative[pair] = caught_up(second_entry, pair_accept, accept, slip[second_entry.partition]);
    end
    if (merge_high_first) begin
      merged_first = pair_first[1];
      merged_first_relative = first_relative[1];
      merged_second = merge_low_over_second ? pair_first[0] : pair_second[1];
      merged_second_relative = merge_low_over_second ? first_relative[0] : second_relative[1];
    end else begin
      merged_first = pair_first[0];
      merged_first_relative = first_relative[0];
      merged_second = merge_high_over_second ? pair_first[1] : pair_second[0];
      merged_second_relative = merge_high_over_second ? first_relative[1] : second_relative[0];
    end
  end

  assign acquire_load = merge_valid;
  assign acquire_hypothesis = {merged_second.partition, merged_first.partition};
  assign acquire_phase = {merged_second.phase, merged_first.phase};
  assign acquire_relative = {merged_second_relative, merged_first_relative};

  // TRACKING
  // A report whose best phase is one slot from the partition's previous
  // report moves the primary by that slot, when that partition is the
  // primary's and the frame is locked.
  logic [3:0] step_request;
  logic [3:0] step_up;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      step_request <= 4'h0;
      track_load <= 1'b0;
    end else begin
      for (int partition = 0; partition < 4; partition++) begin
        logic [7:0] previous_up;
        logic [7:0] previous_down;
        previous_up = (10'(best_phase[partition]) + 10'd1 == 10'(symbol_length)) ? 8'd0 : best_phase[partition] + 8'd1;
        previous_down = (best_phase[partition] == 8'd0) ? 8'(symbol_length - 10'sd1) : best_phase[partition] - 8'd1;
        step_request[partition] <= take[partition]
                                   && (incoming_phase[partition] == previous_up || incoming_phase[partition] == previous_down);
        step_up[partition] <= incoming_phase[partition] == previous_up;
      end
      track_load <= state_locked && primary_valid && step_request[primary_hypothesis];
      track_up <= step_up[primary_hypothesis];
    end
  end

endmodule
