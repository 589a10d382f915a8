// In-band packet decode and the register file.
module sync_registers
  import ppm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             control_write,      // stage I holds an accepted write
  input  logic             control_read,       // stage I holds an accepted read
  input  logic             restart,            // a restarting write, acts at the end of this cycle
  input  logic [63:0]      control_data,
  input  logic [31:0]      status_word,
  input  logic [31:0]      offset_word,
  input  logic [31:0]      peaks_word,
  input  logic [3:0][24:0] report_energy,
  input  logic [31:0]      report_phase_word,
  output logic             partition_restart,
  output logic             response_valid,     // stage T
  output logic [63:0]      response_data,
  output logic [1:0]       order,
  output logic [11:0]      frame_length,       // N - 1
  output logic [3:0]       window,
  output logic [4:0]       fold_count,
  output logic [2:0]       fold_shift,
  output logic [7:0]       acquire_threshold,
  output logic [7:0]       lock_threshold,
  output logic [3:0][23:0] rate
);

  // FIELDS
  // The opcode and the restart decode come ready from the port stage.
  logic [7:0]  address;
  logic [15:0] tag;
  logic [31:0] value;

  assign address = control_data[55:48];
  assign tag = control_data[47:32];
  assign value = control_data[31:0];

  // WRITE LIMITS
  logic [1:0]  order_value;
  logic [11:0] frame_length_value;
  logic [3:0]  window_value;
  logic [4:0]  fold_count_value;
  logic [2:0]  fold_shift_value;

  always_comb begin
    order_value = (value[1:0] == 2'd3) ? MAX_ORDER : value[1:0];
    frame_length_value = (value[11:0] < 12'd1023) ? 12'd1023 : value[11:0];
    window_value = (value[3:0] == 4'd0) ? 4'd1 : (value[3:0] > 4'd12) ? 4'd12 : value[3:0];
    fold_count_value = (value[4:0] == 5'd0) ? 5'd1 : (value[4:0] > 5'd16) ? 5'd16 : value[4:0];
    fold_shift_value = (value[2:0] > 3'd4) ? 3'd4 : value[2:0];
  end

  // CONFIGURATION REGISTERS
  logic config_clk;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (control_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      order <= 2'd0;
      frame_length <= 12'd1023;
      window <= 4'd1;
      fold_count <= 5'd1;
      fold_shift <= 3'd0;
      acquire_threshold <= 8'd1;
      lock_threshold <= 8'd1;
      rate <= '0;
    end else begin
      case (address)
        8'h00: order <= order_value;
        8'h01: frame_length <= frame_length_value;
        8'h02: window <= window_value;
        8'h03: fold_count <= fold_count_value;
        8'h04: fold_shift <= fold_shift_value;
        8'h05: acquire_threshold <= value[7:0];
        8'h06: lock_threshold <= value[7:0];
        8'h08: rate[0] <= value[23:0];
        8'h09: rate[1] <= value[23:0];
        8'h0A: rate[2] <= value[23:0];
        8'h0B: rate[3] <= value[23:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partition_restart <= 1'b0;
    end else begin
      partition_restart <= restart;
    end
  end

  // READ RESPONSE
  logic [31:0] read_data;

  always_comb begin
    case (address)
      8'h00: read_data = {30'd0, order};
      8'h01: read_data = {20'd0, frame_length};
      8'h02: read_data = {28'd0, window};
      8'h03: read_data = {27'd0, fold_count};
      8'h04: read_data = {29'd0, fold_shift};
      8'h05: read_data = {24'd0, acquire_threshold};
      8'h06: read_data = {24'd0, lock_threshold};
      8'h08: read_data = {8'd0, rate[0]};
      8'h09: read_data = {8'd0, rate[1]};
      8'h0A: read_data = {8'd0, rate[2]};
      8'h0B: read_data = {8'd0, rate[3]};
      8'h10: read_data = status_word;
      8'h11: read_data = offset_word;
      8'h12: read_data = peaks_word;
      8'h14: read_data = {7'd0, report_energy[0]};
      8'h15: read_data = {7'd0, report_energy[1]};
      8'h16: read_data = {7'd0, report_energy[2]};
      8'h17: read_data = {7'd0, report_energy[3]};
      8'h18: read_data = report_phase_word;
      default: read_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= control_read;
    end
  end

  logic response_clk;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (control_read),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= {4'h2, 4'h0, address, tag, read_data};
  end

endmodule
