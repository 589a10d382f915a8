// Slot-phase fold partition for one rate hypothesis.
module ppm_fold
  import ppm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       slot_valid,
  input  logic                       slot_wrap,
  input  logic [BASE_W-1:0]          slot_base,
  input  logic [LANES*COUNT_W-1:0]   slot_data,
  input  logic [1:0]                 cfg_order,
  input  logic [FRAME_W-1:0]         cfg_frame_syms,
  input  logic [3:0]                 cfg_window,
  input  logic                       cfg_restart,
  input  logic                       scan_en,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic                       rep_valid,
  output logic [15:0]                rep_data,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  // PIN REGISTERS
  logic                       reset_n;
  logic                       pin_valid;
  logic                       pin_restart;
  logic                       pin_wrap;
  logic [BASE_W-1:0]          pin_base;
  logic [LANES*COUNT_W-1:0]   pin_data;
  logic [1:0]                 pin_order;
  logic [FRAME_W-1:0]         pin_frame_syms;
  logic [3:0]                 pin_window;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_valid <= 1'b0;
      pin_restart <= 1'b0;
    end else begin
      pin_valid <= slot_valid;
      pin_restart <= cfg_restart;
    end
  end

  always_ff @(posedge clk) begin
    pin_wrap <= slot_wrap;
    pin_base <= slot_base;
    pin_data <= slot_data;
    pin_order <= cfg_order;
    pin_frame_syms <= cfg_frame_syms;
    pin_window <= cfg_window;
  end

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // CLEAR
  // Reset and restart drop the beat in the pin registers, and the accumulators clear one
  // stage later, in the cycle in which that beat would have been added.
  logic clear;
  logic accumulator_clear;

  assign clear = !reset_n | pin_restart;

  always_ff @(posedge clk) begin
    accumulator_clear <= clear;
  end

  // SYMBOL SIZES
  // Registered once more because they are static between restarts. The new values are
  // ready in the cycle in which the first beat after a restart is in the pin registers.
  logic [BASE_W-1:0] symbol_length;
  logic [BASE_W-1:0] guard_length;

  always_ff @(posedge clk) begin
    case (pin_order)
      2'd0: begin
        symbol_length <= 8'd20;
        guard_length <= 8'd4;
      end
      2'd1: begin
        symbol_length <= 8'd40;
        guard_length <= 8'd8;
      end
      2'd2: begin
        symbol_length <= 8'd80;
        guard_length <= 8'd16;
      end
      default: begin
        symbol_length <= 8'(20 << MAX_ORDER);
        guard_length <= 8'(4 << MAX_ORDER);
      end
    endcase
  end

  // CROSSBAR
  logic [LANES*COUNT_W-1:0]   lanes_direct;
  logic [LANES*COUNT_W-1:0]   lanes_wrapped;
  logic [PHASE_BINS-1:0]      bin_hit;
  logic [PHASE_BINS-1:0]      bin_wrapped;

  fold_crossbar u_crossbar (
    .clk           (clk),
    .beat_valid    (pin_valid),
    .beat_base     (pin_base),
    .beat_data     (pin_data),
    .symbol_length (symbol_length),
    .lanes_direct  (lanes_direct),
    .lanes_wrapped (lanes_wrapped),
    .bin_hit       (bin_hit),
    .bin_wrapped   (bin_wrapped)
  );

  // ACCUMULATORS
  logic [GROUPS-1:0]             dump_select;
  logic [PHASE_BINS*ACC_W-1:0]   bin_values;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    fold_acc_group #(
      .GROUP (g)
    ) u_group (
      .clk           (clk),
      .scan_en       (scan_en),
      .lanes_direct  (lanes_direct),
      .lanes_wrapped (lanes_wrapped),
      .bin_hit       (bin_hit[g*GROUP_BINS +: GROUP_BINS]),
      .bin_wrapped   (bin_wrapped[g*GROUP_BINS +: GROUP_BINS]),
      .dump          (dump_select[g]),
      .clear         (accumulator_clear),
      .values        (bin_values[g*GROUP_BINS*ACC_W +: GROUP_BINS*ACC_W])
    );
  end

  // FRAME CONTROL
  logic                  write_request;
  logic [7:0]            write_address;
  logic                  pass_start;
  logic [7:0]            newest_base;
  logic [BASE_W-1:0]     best_phase;
  logic [ENERGY_W-1:0]   best_energy;
  logic [BASE_W-1:0]     second_phase;
  logic [ENERGY_W-1:0]   second_energy;

  fold_frame_control u_control (
    .clk           (clk),
    .clear         (clear),
    .beat_valid    (pin_valid),
    .beat_wrap     (pin_wrap),
    .frame_syms    (pin_frame_syms),
    .window        (pin_window),
    .best_phase    (best_phase),
    .best_energy   (best_energy),
    .second_phase  (second_phase),
    .second_energy (second_energy),
    .dump_select   (dump_select),
    .write_request (write_request),
    .write_address (write_address),
    .pass_start    (pass_start),
    .newest_base   (newest_base),
    .rep_valid     (rep_valid),
    .rep_data      (rep_data)
  );

  // FRAME ENGINE CLOCK GATE
  logic pass_busy;
  logic engine_enable;
  logic engine_clk;

  assign engine_enable = clear | write_request | pass_start | pass_busy;

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // RING
  logic                           read_request;
  logic [7:0]                     read_address;
  logic [GROUP_BINS*ACC_W-1:0]    read_data;
  logic                           sum_valid;
  logic                           sum_first;
  logic                           sum_last;
  logic [GROUP_BINS-1:0]          sum_mask;

  fold_window_sequencer u_sequencer (
    .clk           (clk),
    .clear         (clear),
    .pass_start    (pass_start),
    .newest_base   (newest_base),
    .window        (pin_window),
    .symbol_length (symbol_length),
    .guard_length  (guard_length),
    .busy          (pass_busy),
    .read_request  (read_request),
    .read_address  (read_address),
    .sum_valid     (sum_valid),
    .sum_first     (sum_first),
    .sum_last      (sum_last),
    .sum_mask      (sum_mask)
  );

  fold_ring u_ring (
    .clk           (clk),
    .engine_clk    (engine_clk),
    .clear         (clear),
    .dump_select   (dump_select),
    .bin_values    (bin_values),
    .write_request (write_request),
    .write_address (write_address),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // WINDOW SUMS AND SEARCH
  logic                sample_valid;
  logic [SUM_W-1:0]    sample;

  fold_window_sum u_window_sum (
    .clk          (engine_clk),
    .clear        (clear),
    .read_data    (read_data),
    .sum_valid    (sum_valid),
    .sum_first    (sum_first),
    .sum_last     (sum_last),
    .sum_mask     (sum_mask),
    .sample_valid (sample_valid),
    .sample       (sample)
  );

  fold_guard_search u_search (
    .clk           (engine_clk),
    .start         (pass_start | clear),
    .order         (pin_order),
    .symbol_length (symbol_length),
    .guard_length  (guard_length),
    .sample_valid  (sample_valid),
    .sample        (sample),
    .best_phase    (best_phase),
    .best_energy   (best_energy),
    .second_phase  (second_phase),
    .second_energy (second_energy)
  );

endmodule
