// Eight saturating phase-bin accumulators behind one clock gate.
module fold_acc_group
  import ppm_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic [LANES*COUNT_W-1:0]      lanes_direct,
  input  logic [LANES*COUNT_W-1:0]      lanes_wrapped,
  input  logic [GROUP_BINS-1:0]         bin_hit,
  input  logic [GROUP_BINS-1:0]         bin_wrapped,
  input  logic                          dump,            // keep this cycle's hits alone
  input  logic                          clear,
  output logic [GROUP_BINS*ACC_W-1:0]   values
);

  // CLOCK GATE
  logic group_enable;
  logic group_clk;

  assign group_enable = dump | clear | (|bin_hit);

  clock_gate u_gate (
    .clk         (clk),
    .enable      (group_enable),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  // BINS
  for (genvar i = 0; i < GROUP_BINS; i++) begin : g_bin
    localparam int LANE = (GROUP * GROUP_BINS + i) % LANES;

    logic               hit;
    logic [COUNT_W-1:0] count;
    logic [ACC_W-1:0]   total;
    logic [ACC_W-1:0]   kept;
    logic [ACC_W:0]     sum;
    logic [ACC_W-1:0]   saturated;
    logic [ACC_W-1:0]   total_next;

    assign hit = bin_hit[i];
    assign count = bin_wrapped[i] ? lanes_wrapped[LANE*COUNT_W +: COUNT_W] : lanes_direct[LANE*COUNT_W +: COUNT_W];
    assign kept = dump ? '0 : total;
    assign sum = {1'b0, kept} + (ACC_W+1)'(count);
    assign saturated = sum[ACC_W-1:0] | {ACC_W{sum[ACC_W]}};

    always_comb begin
      if (clear) begin
        total_next = '0;
      end else if (hit) begin
        total_next = saturated;
      end else begin
        total_next = kept;
      end
    end

    always_ff @(posedge group_clk) begin
      total <= total_next;
    end

    assign values[i*ACC_W +: ACC_W] = total;
  end

endmodule
