// Guard-slot PPM symbol and frame synchronizer, top level.
module ppm_sync
  import ppm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_ctrl,
  input  logic [63:0] in_data,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic        out_valid,
  output logic        out_ctrl,
  output logic        out_sym,
  output logic        out_cw,
  output logic [63:0] out_data,
  output logic [11:0] scan_out
);

  // RESET
  // The port is registered in stage P and again here.
  logic port_rst_n;
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= port_rst_n;
  end

  // REGISTER FILE
  logic             restart;
  logic             partition_restart;
  logic             response_valid;
  logic [63:0]      response_data;
  logic [1:0]       order;
  logic [11:0]      frame_length;
  logic [3:0]       window;
  logic [4:0]       fold_count;
  logic [2:0]       fold_shift;
  logic [7:0]       acquire_threshold;
  logic [7:0]       lock_threshold;
  logic [3:0][23:0] rate;
  logic [31:0]      status_word;
  logic [31:0]      offset_word;
  logic [31:0]      peaks_word;
  logic [31:0]      report_phase_word;
  logic             input_write;
  logic             input_read;
  logic [63:0]      input_data;

  logic [3:0][7:0]  best_phase;
  logic [3:0][7:0]  second_phase;
  logic [3:0][24:0] best_energy;
  logic [3:0][24:0] second_energy;
  logic [3:0][24:0] next_best_energy;
  logic [3:0][24:0] next_second_energy;

  sync_registers u_registers (
    .clk               (clk),
    .rst_n             (rst_q),
    .scan_en           (scan_en),
    .control_write     (input_write),
    .control_read      (input_read),
    .restart           (restart),
    .control_data      (input_data),
    .status_word       (status_word),
    .offset_word       (offset_word),
    .peaks_word        (peaks_word),
    .report_energy     (best_energy),
    .report_phase_word (report_phase_word),
    .partition_restart (partition_restart),
    .response_valid    (response_valid),
    .response_data     (response_data),
    .order             (order),
    .frame_length      (frame_length),
    .window            (window),
    .fold_count        (fold_count),
    .fold_shift        (fold_shift),
    .acquire_threshold (acquire_threshold),
    .lock_threshold    (lock_threshold),
    .rate              (rate)
  );

  // STAGES P AND I
  logic             accept;
  logic [3:0][7:0]  base;
  logic [3:0][1:0]  slip;
  logic             input_slot;
  logic [3:0][7:0]  input_base;
  logic [3:0]       input_wrap;
  logic             switch_now;
  logic             active_valid;
  logic [1:0][1:0]  active_hypothesis;
  logic [1:0][7:0]  active_phase;
  logic             pending_valid;
  logic             pending_track;
  logic [1:0]       input_beat_valid;
  logic [1:0][2:0]  input_beat_index;
  logic [1:0]       input_beat_last;
  logic [1:0][4:0]  input_current_shift;
  logic [1:0][4:0]  input_previous_shift;
  logic             input_beat_start;
  logic             input_beat_clear;

  logic             acquire_load;
  logic [1:0][1:0]  acquire_hypothesis;
  logic [1:0][7:0]  acquire_phase;
  logic [1:0][9:0]  acquire_relative;
  logic             takeover_load;
  logic             track_load;
  logic             track_up;

  sync_input u_input (
    .clk                 (clk),
    .rst_n               (rst_q),
    .scan_en             (scan_en),
    .in_rst_n            (rst_n),
    .in_valid            (in_valid),
    .in_ctrl             (in_ctrl),
    .in_data             (in_data),
    .order               (order),
    .rate                (rate),
    .acquire_load        (acquire_load),
    .acquire_hypothesis  (acquire_hypothesis),
    .acquire_phase       (acquire_phase),
    .acquire_relative    (acquire_relative),
    .takeover_load       (takeover_load),
    .track_load          (track_load),
    .track_up            (track_up),
    .port_rst_n          (port_rst_n),
    .accept              (accept),
    .base                (base),
    .slip                (slip),
    .input_slot          (input_slot),
    .input_write         (input_write),
    .input_read          (input_read),
    .restart             (restart),
    .input_data          (input_data),
    .input_base          (input_base),
    .input_wrap          (input_wrap),
    .switch_now          (switch_now),
    .active_valid        (active_valid),
    .active_hypothesis   (active_hypothesis),
    .active_phase        (active_phase),
    .pending_valid       (pending_valid),
    .pending_track       (pending_track),
    .beat_valid          (input_beat_valid),
    .beat_index          (input_beat_index),
    .beat_last           (input_beat_last),
    .beat_current_shift  (input_current_shift),
    .beat_previous_shift (input_previous_shift),
    .beat_start          (input_beat_start),
    .beat_clear          (input_beat_clear)
  );

  // PARTITIONS
  logic [3:0]        rep_valid;
  logic [3:0][15:0]  rep_data;
  logic [4:0][11:0]  scan_thread;

  assign scan_thread[0] = scan_in;

  ppm_fold u_fold0 (
    .clk            (clk),
    .rst_n          (rst_q),
    .slot_valid     (input_slot),
    .slot_wrap      (input_wrap[0]),
    .slot_base      (input_base[0]),
    .slot_data      (input_data),
    .cfg_order      (order),
    .cfg_frame_syms (frame_length),
    .cfg_window     (window),
    .cfg_restart    (partition_restart),
    .scan_en        (scan_en),
    .scan_in        (scan_thread[0]),
    .rep_valid      (rep_valid[0]),
    .rep_data       (rep_data[0]),
    .scan_out       (scan_thread[1])
  );

  ppm_fold u_fold1 (
    .clk            (clk),
    .rst_n          (rst_q),
    .slot_valid     (input_slot),
    .slot_wrap      (input_wrap[1]),
    .slot_base      (input_base[1]),
    .slot_data      (input_data),
    .cfg_order      (order),
    .cfg_frame_syms (frame_length),
    .cfg_window     (window),
    .cfg_restart    (partition_restart),
    .scan_en        (scan_en),
    .scan_in        (scan_thread[1]),
    .rep_valid      (rep_valid[1]),
    .rep_data       (rep_data[1]),
    .scan_out       (scan_thread[2])
  );

  ppm_fold u_fold2 (
    .clk            (clk),
    .rst_n          (rst_q),
    .slot_valid     (input_slot),
    .slot_wrap      (input_wrap[2]),
    .slot_base      (input_base[2]),
    .slot_data      (input_data),
    .cfg_order      (order),
    .cfg_frame_syms (frame_length),
    .cfg_window     (window),
    .cfg_restart    (partition_restart),
    .scan_en        (scan_en),
    .scan_in        (scan_thread[2]),
    .rep_valid      (rep_valid[2]),
    .rep_data       (rep_data[2]),
    .scan_out       (scan_thread[3])
  );

  ppm_fold u_fold3 (
    .clk            (clk),
    .rst_n          (rst_q),
    .slot_valid     (input_slot),
    .slot_wrap      (input_wrap[3]),
    .slot_base      (input_base[3]),
    .slot_data      (input_data),
    .cfg_order      (order),
    .cfg_frame_syms (frame_length),
    .cfg_window     (window),
    .cfg_restart    (partition_restart),
    .scan_en        (scan_en),
    .scan_in        (scan_thread[3]),
    .rep_valid      (rep_valid[3]),
    .rep_data       (rep_data[3]),
    .scan_out       (scan_thread[4])
  );

  // Chains are stitched after placement.
  assign scan_out = '0;

  // REPORT COLLECTORS
  logic [3:0]      take;
  logic [3:0][7:0] incoming_phase;

  for (genvar hypothesis = 0; hypothesis < 4; hypothesis++) begin : g_report
    sync_report u_report (
      .clk                (clk),
      .rst_n              (rst_q),
      .scan_en            (scan_en),
      .restart            (restart),
      .rep_valid          (rep_valid[hypothesis]),
      .rep_data           (rep_data[hypothesis]),
      .take               (take[hypothesis]),
      .incoming_phase     (incoming_phase[hypothesis]),
      .best_phase         (best_phase[hypothesis]),
      .second_phase       (second_phase[hypothesis]),
      .best_energy        (best_energy[hypothesis]),
      .second_energy      (second_energy[hypothesis]),
      .next_best_energy   (next_best_energy[hypothesis]),
      .next_second_energy (next_second_energy[hypothesis])
    );
  end

  assign report_phase_word = {best_phase[3], best_phase[2], best_phase[1], best_phase[0]};

  // PICKER
  logic [1:0] state;
  logic [3:0] fresh;

  sync_picker u_picker (
    .clk                (clk),
    .rst_n              (rst_q),
    .scan_en            (scan_en),
    .restart            (restart),
    .order              (order),
    .state_wait         (state == 2'd0),
    .state_locked       (state == 2'd3),
    .take               (take),
    .incoming_phase     (incoming_phase),
    .best_phase         (best_phase),
    .second_phase       (second_phase),
    .best_energy        (best_energy),
    .second_energy      (second_energy),
    .next_best_energy   (next_best_energy),
    .next_second_energy (next_second_energy),
    .accept             (accept),
    .base               (base),
    .slip               (slip),
    .primary_valid      (active_valid),
    .primary_hypothesis (active_hypothesis[0]),
    .fresh              (fresh),
    .acquire_load       (acquire_load),
    .acquire_hypothesis (acquire_hypothesis),
    .acquire_phase      (acquire_phase),
    .acquire_relative   (acquire_relative),
    .track_load         (track_load),
    .track_up           (track_up)
  );

  // STAGES T, A AND D
  logic [1:0]       beat_valid;
  logic [1:0][2:0]  beat_index;
  logic [1:0]       beat_last;
  logic             beat_start;
  logic             beat_clear;
  logic             beat_response;
  logic [1:0][63:0] beat_data;

  sync_pipeline u_pipeline (
    .clk                  (clk),
    .rst_n                (rst_q),
    .scan_en              (scan_en),
    .input_slot           (input_slot),
    .input_data           (input_data),
    .input_valid          (input_beat_valid),
    .input_index          (input_beat_index),
    .input_last           (input_beat_last),
    .input_current_shift  (input_current_shift),
    .input_previous_shift (input_previous_shift),
    .input_start          (input_beat_start),
    .input_clear          (input_beat_clear),
    .response_valid       (response_valid),
    .response_data        (response_data),
    .beat_valid           (beat_valid),
    .beat_index           (beat_index),
    .beat_last            (beat_last),
    .beat_start           (beat_start),
    .beat_clear           (beat_clear),
    .beat_response        (beat_response),
    .beat_data            (beat_data)
  );

  // MARKER CORRELATORS
  // Beats that were in flight when a restart cleared the alignment still
  // leave, but feed neither correlator.
  logic       correlator_clear;
  logic [1:0] correlation_valid;
  logic [1:0][7:0] correlation;

  assign correlator_clear = restart || (beat_clear && active_valid);

  sync_correlator u_corr_a (
    .clk        (clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .clear      (correlator_clear),
    .order      (order),
    .beat_valid (beat_valid[0] && active_valid),
    .beat_index (beat_index[0]),
    .beat_last  (beat_last[0]),
    .beat_data  (beat_data[0]),
    .corr_valid (correlation_valid[0]),
    .corr_value (correlation[0])
  );

  sync_correlator u_corr_b (
    .clk        (clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .clear      (correlator_clear),
    .order      (order),
    .beat_valid (beat_valid[1] && active_valid),
    .beat_index (beat_index[1]),
    .beat_last  (beat_last[1]),
    .beat_data  (beat_data[1]),
    .corr_valid (correlation_valid[1]),
    .corr_value (correlation[1])
  );

  // ACQUISITION CONTROL
  logic        takeover;
  logic        locked_frame;
  logic [11:0] symbol;
  logic [11:0] frame;
  logic [11:0] frame_offset;
  logic [7:0]  check_value;
  logic [7:0]  peak_a;
  logic [7:0]  peak_b;
  logic [11:0] offset_b;
  logic        codeword;
  logic [1:0]  status_event;

  logic        fold_valid;
  logic [11:0] fold_index;
  logic        fold_last_in_word;
  logic        fold_first_frame;
  logic        fold_last_frame;
  logic        fold_frame_end;
  logic [7:0]  fold_correlation_a;
  logic [7:0]  fold_correlation_b;
  logic        fold_done;
  logic [7:0]  fold_peak_a;
  logic [7:0]  fold_peak_b;
  logic [11:0] fold_offset_a;
  logic [11:0] fold_offset_b;

  sync_control u_control (
    .clk                 (clk),
    .rst_n               (rst_q),
    .restart             (restart),
    .acquire_load        (acquire_load),
    .switch_now          (switch_now),
    .pending_track       (pending_track),
    .active_valid        (active_valid),
    .frame_length        (frame_length),
    .fold_count          (fold_count),
    .acquire_threshold   (acquire_threshold),
    .lock_threshold      (lock_threshold),
    .beat_valid          (beat_valid[0]),
    .beat_first          (beat_index[0] == 3'd0),
    .beat_last           (beat_last[0]),
    .beat_start          (beat_start),
    .secondary_valid     (beat_valid[1]),
    .secondary_last      (beat_last[1]),
    .correlator_clear    (correlator_clear),
    .correlation_a_valid (correlation_valid[0]),
    .correlation_a       (correlation[0]),
    .correlation_b_valid (correlation_valid[1]),
    .correlation_b       (correlation[1]),
    .fold_done           (fold_done),
    .fold_peak_a         (fold_peak_a),
    .fold_peak_b         (fold_peak_b),
    .fold_offset_a       (fold_offset_a),
    .fold_offset_b       (fold_offset_b),
    .state               (state),
    .takeover            (takeover),
    .locked_frame        (locked_frame),
    .symbol              (symbol),
    .frame               (frame),
    .frame_offset        (frame_offset),
    .check_value         (check_value),
    .peak_a              (peak_a),
    .peak_b              (peak_b),
    .offset_b            (offset_b),
    .codeword            (codeword),
    .takeover_load       (takeover_load),
    .fold_valid          (fold_valid),
    .fold_index          (fold_index),
    .fold_last_in_word   (fold_last_in_word),
    .fold_first_frame    (fold_first_frame),
    .fold_last_frame     (fold_last_frame),
    .fold_frame_end      (fold_frame_end),
    .fold_correlation_a  (fold_correlation_a),
    .fold_correlation_b  (fold_correlation_b),
    .status_event        (status_event)
  );

  // MARKER FOLD
  sync_marker_fold u_fold_sram (
    .clk              (clk),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .abort            (restart),
    .shift            (fold_shift),
    .sym_valid        (fold_valid),
    .sym_index        (fold_index),
    .sym_last_in_word (fold_last_in_word),
    .first_frame      (fold_first_frame),
    .last_frame       (fold_last_frame),
    .frame_end        (fold_frame_end),
    .corr_a           (fold_correlation_a),
    .corr_b           (fold_correlation_b),
    .done             (fold_done),
    .peak_a           (fold_peak_a),
    .peak_b           (fold_peak_b),
    .offset_a         (fold_offset_a),
    .offset_b         (fold_offset_b)
  );

  // READ-ONLY REGISTERS
  assign status_word = {2'b00, fresh, active_phase[1], active_phase[0], active_hypothesis[1],
                        active_hypothesis[0], locked_frame, pending_valid, takeover, active_valid, state};
  assign offset_word = {check_value, symbol, frame_offset};
  assign peaks_word = {4'h0, offset_b, peak_b, peak_a};

  // STAGE O
  sync_output u_output (
    .clk           (clk),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .restart       (restart),
    .beat_valid    (beat_valid[0]),
    .beat_first    (beat_index[0] == 3'd0),
    .beat_codeword (codeword),
    .beat_response (beat_response),
    .beat_data     (beat_data[0]),
    .status_event  (status_event),
    .status_fields ({state, takeover, active_valid, active_hypothesis[0], active_hypothesis[1],
                     active_phase[0], active_phase[1], frame_offset, frame, check_value}),
    .out_valid     (out_valid),
    .out_ctrl      (out_ctrl),
    .out_sym       (out_sym),
    .out_cw        (out_cw),
    .out_data      (out_data)
  );

endmodule
