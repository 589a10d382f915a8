// Beat path stages T, A and D with both aligners.
module sync_pipeline (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            input_slot,              // stage I
  input  logic [63:0]     input_data,
  input  logic [1:0]      input_valid,             // index 0 primary, 1 secondary
  input  logic [1:0][2:0] input_index,
  input  logic [1:0]      input_last,
  input  logic [1:0][4:0] input_current_shift,
  input  logic [1:0][4:0] input_previous_shift,
  input  logic            input_start,
  input  logic            input_clear,
  input  logic            response_valid,          // stage T
  input  logic [63:0]     response_data,
  output logic [1:0]      beat_valid,              // stage D
  output logic [1:0][2:0] beat_index,
  output logic [1:0]      beat_last,
  output logic            beat_start,
  output logic            beat_clear,
  output logic            beat_response,
  output logic [1:0][63:0] beat_data
);

  // STAGE T
  logic            transit_slot;
  logic [63:0]     transit_data;
  logic [1:0]      transit_valid;
  logic [1:0][2:0] transit_index;
  logic [1:0]      transit_last;
  logic [1:0][4:0] transit_current_shift;
  logic [1:0][4:0] transit_previous_shift;
  logic            transit_start;
  logic            transit_clear;
  logic            transit_clk;

  clock_gate u_transit_gate (
    .clk         (clk),
    .enable      (input_slot),
    .test_enable (scan_en),
    .gated_clk   (transit_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transit_slot <= 1'b0;
      transit_valid <= 2'b00;
      transit_start <= 1'b0;
      transit_clear <= 1'b0;
    end else begin
      transit_slot <= input_slot;
      transit_valid <= input_valid;
      transit_start <= input_start;
      transit_clear <= input_clear;
    end
  end

  always_ff @(posedge transit_clk) begin
    transit_data <= input_data;
    transit_index <= input_index;
    transit_last <= input_last;
    transit_current_shift <= input_current_shift;
    transit_previous_shift <= input_previous_shift;
  end

  // PREVIOUS SLOT BEAT
  // Only slot beats load it, so it holds across gaps and control beats.
  logic [63:0] previous_data;
  logic        previous_clk;

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (transit_slot),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_data <= transit_data;
  end

  // STAGE A
  logic [1:0][63:0] aligned;

  for (genvar slot = 0; slot < 2; slot++) begin : g_aligner
    sync_aligner u_aligner (
      .current        (transit_data),
      .previous       (previous_data),
      .current_shift  (transit_current_shift[slot]),
      .previous_shift (transit_previous_shift[slot]),
      .aligned        (aligned[slot])
    );
  end

  logic [1:0]       align_valid;
  logic             align_start;
  logic             align_clear;
  logic             align_response;
  logic             primary_align_clk;
  logic             secondary_align_clk;

  // A read response shares the primary data register, since a control beat
  // never completes a data beat.
  clock_gate u_primary_align_gate (
    .clk         (clk),
    .enable      (transit_valid[0] || response_valid),
    .test_enable (scan_en),
    .gated_clk   (primary_align_clk)
  );

  clock_gate u_secondary_align_gate (
    .clk         (clk),
    .enable      (transit_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (secondary_align_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 2'b00;
      align_start <= 1'b0;
      align_clear <= 1'b0;
      align_response <= 1'b0;
    end else begin
      align_valid <= transit_valid;
      align_start <= transit_start;
      align_clear <= transit_clear;
      align_response <= response_valid;
    end
  end

  logic [2:0]       primary_align_index;
  logic             primary_align_last;
  logic [63:0]      primary_align_data;
  logic [2:0]       secondary_align_index;
  logic             secondary_align_last;
  logic [63:0]      secondary_align_data;
  logic [1:0][2:0]  align_index;
  logic [1:0]       align_last;
  logic [1:0][63:0] align_data;

  always_ff @(posedge primary_align_clk) begin
    primary_align_index <= transit_index[0];
    primary_align_last <= transit_last[0];
    primary_align_data <= response_valid ? response_data : aligned[0];
  end

  always_ff @(posedge secondary_align_clk) begin
    secondary_align_index <= transit_index[1];
    secondary_align_last <= transit_last[1];
    secondary_align_data <= aligned[1];
  end

  assign align_index = {secondary_align_index, primary_align_index};
  assign align_last = {secondary_align_last, primary_align_last};
  assign align_data = {secondary_align_data, primary_align_data};

  // STAGE D
  logic primary_drop_clk;
  logic secondary_drop_clk;

  clock_gate u_primary_drop_gate (
    .clk         (clk),
    .enable      (align_valid[0] || align_response),
    .test_enable (scan_en),
    .gated_clk   (primary_drop_clk)
  );

  clock_gate u_secondary_drop_gate (
    .clk         (clk),
    .enable      (align_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (secondary_drop_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 2'b00;
      beat_start <= 1'b0;
      beat_clear <= 1'b0;
      beat_response <= 1'b0;
    end else begin
      beat_valid <= align_valid;
      beat_start <= align_start;
      beat_clear <= align_clear;
      beat_response <= align_response;
    end
  end

  logic [2:0]  primary_index;
  logic        primary_last;
  logic [63:0] primary_data;
  logic [2:0]  secondary_index;
  logic        secondary_last;
  logic [63:0] secondary_data;

  always_ff @(posedge primary_drop_clk) begin
    primary_index <= align_index[0];
    primary_last <= align_last[0];
    primary_data <= align_data[0];
  end

  always_ff @(posedge secondary_drop_clk) begin
    secondary_index <= align_index[1];
    secondary_last <= align_last[1];
    secondary_data <= align_data[1];
  end

  assign beat_index = {secondary_index, primary_index};
  assign beat_last = {secondary_last, primary_last};
  assign beat_data = {secondary_data, primary_data};

endmodule
