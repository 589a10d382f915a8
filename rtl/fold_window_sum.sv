// Per-bin sums over the newest frames of the ring, serialized one bin a cycle.
module fold_window_sum
  import ppm_pkg::*;
(
  input  logic                           clk,              // frame engine gated clock
  input  logic                           clear,
  input  logic [GROUP_BINS*ACC_W-1:0]    read_data,
  input  logic                           sum_valid,
  input  logic                           sum_first,
  input  logic                           sum_last,
  input  logic [GROUP_BINS-1:0]          sum_mask,
  output logic                           sample_valid,
  output logic [SUM_W-1:0]               sample
);

  // BIN SUMS
  // Packed, so that each register bit keeps one name from the RTL to the netlist.
  logic [GROUP_BINS-1:0][SUM_W-1:0] bin_sum;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      for (int i = 0; i < GROUP_BINS; i++) begin
        if (sum_first) begin
          bin_sum[i] <= SUM_W'(read_data[i*ACC_W +: ACC_W]);
        end else begin
          bin_sum[i] <= bin_sum[i] + SUM_W'(read_data[i*ACC_W +: ACC_W]);
        end
      end
    end
  end

  // SERIALIZER
  logic                      chunk_done;
  logic [GROUP_BINS-1:0]     chunk_mask;
  logic [GROUP_BINS-1:0][SUM_W-1:0] held;
  logic [GROUP_BINS-1:0]     held_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      chunk_done <= 1'b0;
    end else begin
      chunk_done <= sum_valid & sum_last;
    end
  end

  always_ff @(posedge clk) begin
    chunk_mask <= sum_mask;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      held_valid <= '0;
    end else if (chunk_done) begin
      held_valid <= chunk_mask;
    end else begin
      held_valid <= {1'b0, held_valid[GROUP_BINS-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_done) begin
      for (int i = 0; i < GROUP_BINS; i++) begin
        held[i] <= bin_sum[i];
      end
    end else begin
      for (int i = 0; i < GROUP_BINS - 1; i++) begin
        held[i] <= held[i+1];
      end
    end
  end

  assign sample_valid = held_valid[0];
  assign sample = held[0];

endmodule
