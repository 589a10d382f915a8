// Output stage O with the pending status packet.
module sync_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        beat_valid,        // stage D
  input  logic        beat_first,
  input  logic        beat_codeword,
  input  logic        beat_response,
  input  logic [63:0] beat_data,
  input  logic [1:0]  status_event,      // event of the cycle before
  input  logic [55:0] status_fields,     // register values of this cycle
  output logic        out_valid,
  output logic        out_ctrl,
  output logic        out_sym,
  output logic        out_cw,
  output logic [63:0] out_data
);

  // PENDING STATUS PACKET
  logic        status_valid;
  logic [63:0] status_data;
  logic        status_send;
  logic        status_clk;

  assign status_send = status_valid && !beat_valid && !beat_response;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      status_valid <= 1'b0;
    end else if (status_event != 2'd0) begin
      status_valid <= 1'b1;
    end else if (status_send) begin
      status_valid <= 1'b0;
    end
  end

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_event != 2'd0),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_data <= {4'h3, 2'b00, status_event, status_fields};
  end

  // STAGE O
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_ctrl <= 1'b0;
      out_sym <= 1'b0;
      out_cw <= 1'b0;
      out_data <= 64'd0;
    end else if (beat_valid) begin
      out_valid <= 1'b1;
      out_ctrl <= 1'b0;
      out_sym <= beat_first;
      out_cw <= beat_codeword;
      out_data <= beat_data;
    end else if (beat_response || status_send) begin
      out_valid <= 1'b1;
      out_ctrl <= 1'b1;
      out_sym <= 1'b0;
      out_cw <= 1'b0;
      out_data <= beat_response ? beat_data : status_data;
    end else begin
      out_valid <= 1'b0;
      out_ctrl <= 1'b0;
      out_sym <= 1'b0;
      out_cw <= 1'b0;
      out_data <= 64'd0;
    end
  end

endmodule
