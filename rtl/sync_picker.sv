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
    relative_t   relative;
  } candidate_t;

  function automatic logic ranks_ahead(input candidate_t left, input candidate_t right);
    return {left.energy, left.partition, left.second} < {right.energy, right.partition, right.second};
  endfunction

  // ORDER
  relative_t data_length;
  relative_t symbol_length;
  relative_t guard_length;

  assign data_length = relative_t'(16 << order);
  assign symbol_length = relative_t'(20 << order);
  assign guard_length = relative_t'(4 << order);

  // The three steps are formed in parallel and the slip only selects, so a
  // late slip or accept does not start an adder chain.
  function automatic relative_t advanced(input relative_t position, input logic [1:0] code);
    relative_t stepped [3];
    for (int step = 0; step < 3; step++) begin
      if (position >= data_length - relative_t'(15 + step)) begin
        stepped[step] = position + relative_t'(15 + step) - symbol_length;
      end else begin
        stepped[step] = position + relative_t'(15 + step);
      end
    end
    case (code)
      2'b01: return stepped[2];
      2'b11: return stepped[0];
      default: return stepped[1];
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
  // Each relative position is for the base of the next cycle, and the merge
  // stage steps it once more for the cycle after. Both the stepped and the
  // held form are built from registers, so the late accept only selects.
  candidate_t candidate [4][2];

  always_comb begin
    for (int partition = 0; partition < 4; partition++) begin
      relative_t step;
      step = 10'sd16 + relative_t'($signed(slip[partition]));
      candidate[partition][0] = '{best_energy[partition], 2'(partition), 1'b0, best_phase[partition],
                                  accept ? relative(base[partition], best_phase[partition], step)
                                         : relative(base[partition], best_phase[partition], 10'sd0)};
      candidate[partition][1] = '{second_energy[partition], 2'(partition), 1'b1, second_phase[partition],
                                  accept ? relative(base[partition], second_phase[partition], step)
                                         : relative(base[partition], second_phase[partition], 10'sd0)};
    end
  end

  // PAIR STAGE
  // The two lists of a pair are each sorted, so two compares give the least
  // two of the pair. The reports are read in the cycle after the trigger,
  // when the last one is in its buffer.
  logic       pair_load;
  logic       merge_valid;
  candidate_t pair_first [2];
  candidate_t pair_second [2];
  candidate_t pair_first_next [2];
  candidate_t pair_second_next [2];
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
      if (ranks_ahead(high_best, low_best)) begin
        pair_first_next[pair] = high_best;
        pair_second_next[pair] = ranks_ahead(low_best, high_second) ? low_best : high_second;
      end else begin
        pair_first_next[pair] = low_best;
        pair_second_next[pair] = ranks_ahead(high_best, low_second) ? high_best : low_second;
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
    pair_first <= pair_first_next;
    pair_second <= pair_second_next;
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
  // The pending alignment is loaded from here at the end of the cycle.
  candidate_t pair_stepped_first [2];
  candidate_t pair_stepped_second [2];
  candidate_t merged_first;
  candidate_t merged_second;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_stepped_first[pair] = pair_first[pair];
      pair_stepped_second[pair] = pair_second[pair];
      if (accept) begin
        pair_stepped_first[pair].relative = advanced(pair_first[pair].relative, slip[pair_first[pair].partition]);
        pair_stepped_second[pair].relative = advanced(pair_second[pair].relative, slip[pair_second[pair].partition]);
      end
    end
    if (ranks_ahead(pair_first[1], pair_first[0])) begin
      merged_first = pair_stepped_first[1];
      merged_second = ranks_ahead(pair_first[0], pair_second[1]) ? pair_stepped_first[0] : pair_stepped_second[1];
    end else begin
      merged_first = pair_stepped_first[0];
      merged_second = ranks_ahead(pair_first[1], pair_second[0]) ? pair_stepped_first[1] : pair_stepped_second[0];
    end
  end

  assign acquire_load = merge_valid;
  assign acquire_hypothesis = {merged_second.partition, merged_first.partition};
  assign acquire_phase = {merged_second.phase, merged_first.phase};
  assign acquire_relative = {merged_second.relative, merged_first.relative};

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
