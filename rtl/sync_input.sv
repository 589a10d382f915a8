// Port stage P and input stage I with the four rate trackers and the alignment state.
module sync_input (
  input  logic             clk,
  input  logic             rst_n,                // registered reset
  input  logic             scan_en,
  input  logic             in_rst_n,             // reset port
  input  logic             in_valid,
  input  logic             in_ctrl,
  input  logic [63:0]      in_data,
  input  logic [1:0]       order,
  input  logic [3:0][23:0] rate,
  input  logic             acquire_load,
  input  logic [1:0][1:0]  acquire_hypothesis,
  input  logic [1:0][7:0]  acquire_phase,
  input  logic [1:0][9:0]  acquire_relative,
  input  logic             takeover_load,
  input  logic             track_load,
  input  logic             track_up,
  output logic             port_rst_n,           // stage P copy of the reset port
  output logic             accept,
  output logic [3:0][7:0]  base,
  output logic [3:0][1:0]  slip,
  output logic             input_slot,
  output logic             input_write,
  output logic             input_read,
  output logic             restart,              // stage I holds a restarting write
  output logic [63:0]      input_data,
  output logic [3:0][7:0]  input_base,
  output logic [3:0]       input_wrap,
  output logic             switch_now,
  output logic             active_valid,
  output logic [1:0][1:0]  active_hypothesis,
  output logic [1:0][7:0]  active_phase,
  output logic             pending_valid,
  output logic             pending_track,
  output logic [1:0]       beat_valid,
  output logic [1:0][2:0]  beat_index,
  output logic [1:0]       beat_last,
  output logic [1:0][4:0]  beat_current_shift,
  output logic [1:0][4:0]  beat_previous_shift,
  output logic             beat_start,
  output logic             beat_clear
);

  // STAGE P
  // Port registers with nothing in front but a shallow decode of the beat,
  // so that every stage I decision starts from a register. A beat is let in
  // only when the reset port is high in its cycle and was high in the cycle
  // before, which is decoded here against the stage P copy of the reset.
  logic        port_valid;
  logic        port_slot;
  logic        port_control;
  logic [63:0] port_data;
  logic        port_write;
  logic        port_read;
  logic        port_restart;
  logic        port_open;

  function automatic logic restart_address(input logic [7:0] address);
    return address <= 8'h04 || address == 8'h07 || (address >= 8'h08 && address <= 8'h0B);
  endfunction

  assign port_open = in_rst_n && port_rst_n;

  always_ff @(posedge clk) begin
    port_rst_n <= in_rst_n;
    port_valid <= in_valid;
    port_slot <= in_valid && !in_ctrl && port_open;
    port_control <= in_valid && in_ctrl && port_open;
    port_data <= in_data;
    port_write <= in_data[63:60] == 4'h1;
    port_read <= in_data[63:60] == 4'h2;
    port_restart <= in_data[63:60] == 4'h1 && restart_address(in_data[55:48]);
  end

  // ACCEPTANCE
  // The slot beat in stage P while a restart takes effect is dropped, but a
  // control beat there is served.
  assign accept = port_slot && !restart;

  // TRACKERS
  logic [7:0]      symbol_length;
  logic [3:0]      inhibit;
  logic [3:0][1:0] previous_slip;
  logic [3:0]      wrap;

  assign symbol_length = 8'(20 << order);

  for (genvar tracker = 0; tracker < 4; tracker++) begin : g_tracker
    sync_tracker u_tracker (
      .clk           (clk),
      .clear         (!rst_n || restart),
      .advance       (accept),
      .length        (symbol_length),
      .rate          (rate[tracker]),
      .inhibit       (inhibit[tracker]),
      .base          (base[tracker]),
      .slip          (slip[tracker]),
      .previous_slip (previous_slip[tracker]),
      .wrap          (wrap[tracker])
    );
  end

  // ALIGNMENTS
  sync_alignment u_alignment (
    .clk                 (clk),
    .rst_n               (rst_n),
    .restart             (restart),
    .accept              (accept),
    .order               (order),
    .slip                (slip),
    .previous_slip       (previous_slip),
    .acquire_load        (acquire_load),
    .acquire_hypothesis  (acquire_hypothesis),
    .acquire_phase       (acquire_phase),
    .acquire_relative    (acquire_relative),
    .takeover_load       (takeover_load),
    .track_load          (track_load),
    .track_up            (track_up),
    .inhibit             (inhibit),
    .switch_now          (switch_now),
    .active_valid        (active_valid),
    .active_hypothesis   (active_hypothesis),
    .active_phase        (active_phase),
    .pending_valid       (pending_valid),
    .pending_track       (pending_track),
    .beat_valid          (beat_valid),
    .beat_index          (beat_index),
    .beat_last           (beat_last),
    .beat_current_shift  (beat_current_shift),
    .beat_previous_shift (beat_previous_shift),
    .beat_start          (beat_start),
    .beat_clear          (beat_clear)
  );

  // STAGE I
  logic input_clk;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_slot <= 1'b0;
      input_write <= 1'b0;
      input_read <= 1'b0;
      restart <= 1'b0;
    end else begin
      input_slot <= accept;
      input_write <= port_control && port_write;
      input_read <= port_control && port_read;
      restart <= port_control && port_restart;
    end
  end

  always_ff @(posedge input_clk) begin
    input_data <= port_data;
  end

  always_ff @(posedge clk) begin
    input_base <= base;
    input_wrap <= wrap;
  end

endmodule
