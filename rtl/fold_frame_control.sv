// Frame counting, dump schedule, ring pointers and report timing of the partition.
module fold_frame_control
  import ppm_pkg::*;
(
  input  logic                       clk,
  input  logic                       clear,             // reset or restart, pin-register stage
  input  logic                       beat_valid,
  input  logic                       beat_wrap,
  input  logic [FRAME_W-1:0]         frame_syms,        // frame length minus one, in symbols
  input  logic [3:0]                 window,
  input  logic [BASE_W-1:0]          best_phase,
  input  logic [ENERGY_W-1:0]        best_energy,
  input  logic [BASE_W-1:0]          second_phase,
  input  logic [ENERGY_W-1:0]        second_energy,
  output logic [GROUPS-1:0]          dump_select,
  output logic                       write_request,
  output logic [7:0]                 write_address,
  output logic                       pass_start,
  output logic [7:0]                 newest_base,
  output logic                       rep_valid,
  output logic [15:0]                rep_data
);

  localparam int RING_WORDS = RING_FRAMES * GROUPS;
  localparam int TIMER_W = 10;
  localparam int PASS_CYCLE = GROUPS + 4;               // first cycle after the last ring write
  localparam int REPORT_CYCLE = 512;
  localparam int REPORT_LAST = REPORT_CYCLE + REPORT_WORDS - 1;

  // SYMBOL COUNT
  logic [FRAME_W-1:0] symbol_count;
  logic               frame_end;

  assign frame_end = beat_valid & beat_wrap & (symbol_count == frame_syms) & !clear;

  always_ff @(posedge clk) begin
    if (clear) begin
      symbol_count <= '0;
    end else if (frame_end) begin
      symbol_count <= '0;
    end else if (beat_valid & beat_wrap) begin
      symbol_count <= symbol_count + 1'b1;
    end
  end

  // DUMP SCHEDULE
  // The frame end beat reaches the pin registers in cycle c+1, and group g is dumped at the
  // end of cycle c+3+g.
  logic frame_end_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      frame_end_q <= 1'b0;
      dump_select <= '0;
    end else begin
      frame_end_q <= frame_end;
      dump_select <= {dump_select[GROUPS-2:0], frame_end_q};
    end
  end

  // RING POINTERS
  logic [7:0] write_base;
  logic [7:0] dump_address;
  logic [3:0] frames_written;

  always_ff @(posedge clk) begin
    if (clear) begin
      write_base <= '0;
      frames_written <= '0;
    end else if (frame_end) begin
      if (write_base == 8'(RING_WORDS - GROUPS)) begin
        write_base <= '0;
      end else begin
        write_base <= write_base + 8'(GROUPS);
      end
      if (frames_written != 4'(RING_FRAMES)) begin
        frames_written <= frames_written + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      newest_base <= write_base;
      dump_address <= write_base;
    end else if (write_request) begin
      dump_address <= dump_address + 1'b1;
    end
  end

  assign write_request = |dump_select;
  assign write_address = dump_address;

  // FRAME TIMER
  logic [TIMER_W-1:0] timer;

  always_ff @(posedge clk) begin
    if (clear) begin
      timer <= '0;
    end else if (frame_end) begin
      timer <= TIMER_W'(2);
    end else if (timer == TIMER_W'(REPORT_LAST)) begin
      timer <= '0;
    end else if (timer != '0) begin
      timer <= timer + 1'b1;
    end
  end

  // PASS START
  logic report_pending;

  assign pass_start = (timer == TIMER_W'(PASS_CYCLE)) & (frames_written >= window);

  always_ff @(posedge clk) begin
    if (clear) begin
      report_pending <= 1'b0;
    end else if (pass_start) begin
      report_pending <= 1'b1;
    end else if (timer == TIMER_W'(REPORT_LAST)) begin
      report_pending <= 1'b0;
    end
  end

  // REPORT WORDS
  // The output register loads one cycle ahead to put word 0 on the pins in cycle c+512.
  logic                     report_window;
  logic [2:0]               word_index;
  logic [15:0]              word;

  assign report_window = report_pending & (timer >= TIMER_W'(REPORT_CYCLE - 1)) & (timer < TIMER_W'(REPORT_LAST));
  assign word_index = 3'(timer - TIMER_W'(REPORT_CYCLE - 1));

  logic [15:0] phase_word;
  logic [15:0] best_high;
  logic [15:0] best_low;
  logic [15:0] second_high;
  logic [15:0] second_low;

  assign phase_word = {best_phase, second_phase};
  assign best_high = 16'(best_energy[ENERGY_W-1:16]);
  assign best_low = best_energy[15:0];
  assign second_high = 16'(second_energy[ENERGY_W-1:16]);
  assign second_low = second_energy[15:0];

  always_comb begin
    case (word_index)
      3'd0:    word = phase_word;
      3'd1:    word = best_high;
      3'd2:    word = best_low;
      3'd3:    word = second_high;
      default: word = second_low;
    endcase
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      rep_valid <= 1'b0;
      rep_data <= '0;
    end else if (report_window) begin
      rep_valid <= 1'b1;
      rep_data <= word;
    end else begin
      rep_valid <= 1'b0;
      rep_data <= '0;
    end
  end

endmodule
