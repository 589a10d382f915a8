// Input stage I with the four rate trackers and the alignment state.
module sync_input (
  input  logic             clk,
  input  logic             rst_n,                // registered reset
  input  logic             port_rst_n,           // reset port, for beat acceptance
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic             in_ctrl,
  input  logic [63:0]      in_data,
  input  logic             restart,
  input  logic [1:0]       order,
  input  logic [3:0][23:0] rate,
  input  logic             acquire_load,
  input  logic [1:0][1:0]  acquire_hypothesis,
  input  logic [1:0][7:0]  acquire_phase,
  input  logic [1:0][9:0]  acquire_relative,
  input  logic             takeover_load,
  input  logic             track_load,
  input  logic             track_up,
  output logic             accept,
  output logic [3:0][7:0]  base,
  output logic [3:0][1:0]  slip,
  output logic             input_slot,
  output logic             input_control,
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

  // ACCEPTANCE
  // A beat is taken only when the port and the registered reset are both
  // high. The slot beat of the cycle in which a restart takes effect is
  // dropped, but a control beat in that cycle is served.
  logic accept_any;

  assign accept_any = in_valid && port_rst_n && rst_n;
  assign accept = accept_any && !in_ctrl && !restart;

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
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_slot <= 1'b0;
      input_control <= 1'b0;
    end else begin
      input_slot <= accept;
      input_control <= accept_any && in_ctrl;
    end
  end

  always_ff @(posedge input_clk) begin
    input_data <= in_data;
  end

  always_ff @(posedge clk) begin
    input_base <= base;
    input_wrap <= wrap;
  end

endmodule
