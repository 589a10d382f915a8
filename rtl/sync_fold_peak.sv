// Running peak of one candidate's fold sums over the words of a frame.
module sync_fold_peak (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         abort,
  input  logic         sample_valid,
  input  logic [7:0]   sample_word,
  input  logic [127:0] sample_sums,   // lane i in bits 8i+7:8i
  output logic [7:0]   peak,
  output logic [11:0]  offset
);

  // The lower lane is kept on a tie, so the lowest offset wins.
  function automatic logic [11:0] larger(input logic [11:0] lower, input logic [11:0] upper);
    if (upper[11:4] > lower[11:4]) begin
      return upper;
    end
    return lower;
  endfunction

  // LANES TO GROUPS
  logic [11:0] group_best [4];
  logic [11:0] group_best_q [4];
  logic [7:0]  group_word;
  logic        group_valid;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      logic [11:0] candidate [4];
      for (int lane = 0; lane < 4; lane++) begin
        candidate[lane] = {sample_sums[8 * (4 * group + lane) +: 8], 4'(4 * group + lane)};
      end
      group_best[group] = larger(larger(candidate[0], candidate[1]), larger(candidate[2], candidate[3]));
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 4; group++) begin
      group_best_q[group] <= group_best[group];
    end
    group_word <= sample_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= sample_valid;
    end
  end

  // GROUPS TO WORD
  logic [11:0] word_best;
  logic [7:0]  word_address;
  logic        word_valid;

  always_ff @(posedge clk) begin
    word_best <= larger(larger(group_best_q[0], group_best_q[1]), larger(group_best_q[2], group_best_q[3]));
    word_address <= group_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= group_valid;
    end
  end

  // RUNNING PEAK
  // Word 0 restarts the search, so the peak needs no clear between folds.
  logic peak_clk;

  clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (word_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    if (!rst_n) begin
      peak <= 8'd0;
      offset <= 12'd0;
    end else if (word_address == 8'd0 || word_best[11:4] > peak) begin
      peak <= word_best[11:4];
      offset <= {word_address, word_best[3:0]};
    end
  end

endmodule
