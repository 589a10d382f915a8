// Ring read sequence for the window sums of one frame-end pass.
module fold_window_sequencer
  import ppm_pkg::*;
(
  input  logic                       clk,
  input  logic                       clear,
  input  logic                       pass_start,
  input  logic [7:0]                 newest_base,      // ring word of group 0 of the newest frame
  input  logic [3:0]                 window,
  input  logic [BASE_W-1:0]          symbol_length,
  input  logic [BASE_W-1:0]          guard_length,
  output logic                       busy,
  output logic                       read_request,
  output logic [7:0]                 read_address,
  output logic                       sum_valid,        // ring read data of this request is registered
  output logic                       sum_first,
  output logic                       sum_last,
  output logic [GROUP_BINS-1:0]      sum_mask          // bins of the chunk that enter the search stream
);

  localparam int RING_WORDS = RING_FRAMES * GROUPS;
  localparam int CHUNK_W = $clog2(GROUPS + GROUPS / 4 + 1);
  localparam int DRAIN_CYCLES = 24;

  // CHUNK COUNTS
  // The stream is bins 0 to L-1 and then bins 0 to G-2 again, so that the guard windows
  // that wrap past bin L-1 see their last bins. Each chunk is one group of eight bins.
  logic [CHUNK_W-1:0] lap_chunks;
  logic [CHUNK_W-1:0] total_chunks;

  assign lap_chunks = CHUNK_W'((symbol_length + 8'd7) >> 3);
  assign total_chunks = lap_chunks + CHUNK_W'((guard_length + 8'd6) >> 3);

  // STEP PERIOD
  // A chunk takes at least eight cycles to let the serializer drain before the next one.
  logic [3:0] step_period;

  assign step_period = (window > 4'd8) ? window : 4'd8;

  // SEQUENCE STATE
  // The read address steps back one frame (GROUPS words) per read. It wraps to the ring's
  // last frame when it is below GROUPS, which is when it lies in the first frame.
  logic                 reading;
  logic [CHUNK_W-1:0]   chunk;
  logic [CHUNK_W-1:0]   group;
  logic                 second_lap;
  logic [3:0]           step;
  logic [4:0]           drain;
  logic                 chunk_done;
  logic                 last_chunk;
  logic                 lap_done;
  logic [CHUNK_W-1:0]   group_next;

  assign chunk_done = (step == step_period - 1'b1);
  assign last_chunk = (chunk == total_chunks - 1'b1);
  assign lap_done = !second_lap & (group == lap_chunks - 1'b1);
  assign group_next = lap_done ? '0 : group + 1'b1;

  always_ff @(posedge clk) begin
    if (clear) begin
      reading <= 1'b0;
      drain <= '0;
    end else if (pass_start) begin
      reading <= 1'b1;
      drain <= 5'(DRAIN_CYCLES);
    end else if (reading) begin
      if (chunk_done & last_chunk) begin
        reading <= 1'b0;
      end
    end else if (drain != '0) begin
      drain <= drain - 1'b1;
    end
  end

  assign busy = reading | (drain != '0);

  always_ff @(posedge clk) begin
    if (pass_start) begin
      chunk <= '0;
      group <= '0;
      second_lap <= 1'b0;
      step <= '0;
      read_address <= newest_base;
    end else if (reading) begin
      if (chunk_done) begin
        chunk <= chunk + 1'b1;
        group <= group_next;
        second_lap <= second_lap | lap_done;
        step <= '0;
        read_address <= newest_base + 8'(group_next);
      end else begin
        step <= step + 1'b1;
        if (read_address < 8'(GROUPS)) begin
          read_address <= read_address + 8'(RING_WORDS - GROUPS);
        end else begin
          read_address <= read_address - 8'(GROUPS);
        end
      end
    end
  end

  // READ REQUEST
  logic [GROUP_BINS-1:0] mask;

  assign read_request = reading & (step < window);

  always_comb begin
    for (int i = 0; i < GROUP_BINS; i++) begin
      if (second_lap) begin
        mask[i] = (BASE_W'(group) * BASE_W'(GROUP_BINS) + BASE_W'(i)) < guard_length - 1'b1;
      end else begin
        mask[i] = (BASE_W'(group) * BASE_W'(GROUP_BINS) + BASE_W'(i)) < symbol_length;
      end
    end
  end

  // TAG PIPELINE
  // A request is summed three cycles after it is issued, behind the address register, the
  // macro and the read data register.
  logic [2:0]               valid_pipe;
  logic [2:0]               first_pipe;
  logic [2:0]               last_pipe;
  logic [GROUP_BINS-1:0]    mask_pipe [3];

  always_ff @(posedge clk) begin
    if (clear) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], read_request};
    end
  end

  always_ff @(posedge clk) begin
    first_pipe <= {first_pipe[1:0], step == '0};
    last_pipe <= {last_pipe[1:0], step == window - 1'b1};
    mask_pipe[0] <= mask;
    mask_pipe[1] <= mask_pipe[0];
    mask_pipe[2] <= mask_pipe[1];
  end

  assign sum_valid = valid_pipe[2];
  assign sum_first = first_pipe[2];
  assign sum_last = last_pipe[2];
  assign sum_mask = mask_pipe[2];

endmodule
