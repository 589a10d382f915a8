// Sync marker correlation of one candidate alignment, one result per symbol.
module sync_correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [1:0]  order,
  input  logic        beat_valid,
  input  logic [2:0]  beat_index,
  input  logic        beat_last,
  input  logic [63:0] beat_data,
  output logic        corr_valid,
  output logic [7:0]  corr_value
);

  // MARKER TABLE
  // Pulse position m_k of marker symbol k in steps of M/16 data slots, listed
  // from k = 15 down to k = 0.
  localparam logic [63:0] MARKER_POSITION = {4'd0, 4'd5, 4'd1, 4'd11, 4'd3, 4'd6, 4'd7, 4'd13,
                                             4'd15, 4'd10, 4'd14, 4'd4, 4'd12, 4'd9, 4'd8, 4'd2};

  // INPUT STAGE
  logic        input_valid;
  logic        input_clear;
  logic        input_last;
  logic [2:0]  input_index;
  logic [63:0] input_data;
  logic [1:0]  input_order;
  logic        input_clk;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_clear <= 1'b0;
    end else begin
      input_valid <= beat_valid;
      input_clear <= clear;
    end
  end

  always_ff @(posedge clk) begin
    input_order <= order;
  end

  always_ff @(posedge input_clk) begin
    input_last <= beat_last;
    input_index <= beat_index;
    input_data <= beat_data;
  end

  // MARKER PICKERS
  // Marker position k is data position m_k * M/16, so it lies in data beat
  // (m_k << order) / 16 at lane (m_k << order) mod 16.
  logic [3:0] marker_count [16];
  logic       symbol_done;
  logic       symbol_clear;
  logic       pick_clk;

  clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  for (genvar k = 0; k < 16; k++) begin : g_pick
    logic       hit;
    logic [3:0] count;

    always_comb begin
      hit = 1'b0;
      count = 4'd0;
      for (int code = 0; code < 4; code++) begin
        if (input_order == 2'(code)) begin
          hit = (input_index == 3'((int'(MARKER_POSITION[4 * k +: 4]) << code) / 16));
          count = input_data[4 * ((int'(MARKER_POSITION[4 * k +: 4]) << code) % 16) +: 4];
        end
      end
    end

    always_ff @(posedge pick_clk) begin
      if (hit) begin
        marker_count[k] <= count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_done <= 1'b0;
      symbol_clear <= 1'b0;
    end else begin
      symbol_done <= input_valid && input_last;
      symbol_clear <= input_clear;
    end
  end

  // PARTIAL SUM CHAIN
  // Stage k holds the sum of marker positions 0..k over the last k+1 symbols,
  // so stage 15 is C(n) for the symbol that just ended. A clear travels with
  // the beat that was at the input beside it and empties the chain just before
  // that beat's symbol would be added, so pulses already under way keep their
  // values.
  logic chain_clk;

  clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (symbol_done || symbol_clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  for (genvar k = 0; k < 16; k++) begin : g_chain
    localparam int SUM_W = $clog2(15 * (k + 1) + 1);
    logic [SUM_W-1:0] partial;

    if (k == 0) begin : g_first
      always_ff @(posedge chain_clk) begin
        if (!rst_n || !symbol_done) begin
          partial <= '0;
        end else begin
          partial <= marker_count[0];
        end
      end
    end else begin : g_next
      always_ff @(posedge chain_clk) begin
        if (!rst_n || !symbol_done) begin
          partial <= '0;
        end else if (symbol_clear) begin
          partial <= SUM_W'(marker_count[k]);
        end else begin
          partial <= SUM_W'(g_chain[k - 1].partial) + SUM_W'(marker_count[k]);
        end
      end
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
    end else begin
      corr_valid <= symbol_done;
    end
  end

  assign corr_value = g_chain[15].partial;

endmodule
