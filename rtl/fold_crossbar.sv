// Slot crossbar stage that maps the lanes of a beat onto phase bins.
module fold_crossbar
  import ppm_pkg::*;
(
  input  logic                       clk,
  input  logic                       beat_valid,
  input  logic [BASE_W-1:0]          beat_base,
  input  logic [LANES*COUNT_W-1:0]   beat_data,
  input  logic [BASE_W-1:0]          symbol_length,
  output logic [LANES*COUNT_W-1:0]   lanes_direct,     // bin j at or above base, lane j mod 16
  output logic [LANES*COUNT_W-1:0]   lanes_wrapped,    // bin j below base, lane j mod 16
  output logic [PHASE_BINS-1:0]      bin_hit,
  output logic [PHASE_BINS-1:0]      bin_wrapped
);

  localparam int SHIFT_W = $clog2(LANES);

  // ROTATE AMOUNTS
  logic [SHIFT_W-1:0] direct_amount;
  logic [SHIFT_W-1:0] wrapped_amount;

  assign direct_amount = beat_base[SHIFT_W-1:0];
  assign wrapped_amount = beat_base[SHIFT_W-1:0] - symbol_length[SHIFT_W-1:0];

  // ROTATORS
  logic [LANES*COUNT_W-1:0] rotated_direct;
  logic [LANES*COUNT_W-1:0] rotated_wrapped;

  fold_rotator u_direct (
    .lanes_in  (beat_data),
    .amount    (direct_amount),
    .lanes_out (rotated_direct)
  );

  fold_rotator u_wrapped (
    .lanes_in  (beat_data),
    .amount    (wrapped_amount),
    .lanes_out (rotated_wrapped)
  );

  // HIT MASK
  // Lanes past the end of the symbol land on bins 0 to wrap_count-1, always below 16
  // because the symbol is at least 20 slots long.
  logic [BASE_W:0]         beat_end;
  logic [SHIFT_W-1:0]      wrap_count;
  logic [PHASE_BINS-1:0]   at_or_above_base;
  logic [PHASE_BINS-1:0]   hit_next;
  logic [LANES-1:0]        wrapped_next;

  assign beat_end = {1'b0, beat_base} + (BASE_W+1)'(LANES);

  always_comb begin
    if (beat_end > {1'b0, symbol_length}) begin
      wrap_count = SHIFT_W'(beat_end - {1'b0, symbol_length});
    end else begin
      wrap_count = '0;
    end
  end

  always_comb begin
    for (int j = 0; j < PHASE_BINS; j++) begin
      at_or_above_base[j] = (beat_base <= BASE_W'(j));
    end
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      wrapped_next[j] = beat_valid & (SHIFT_W'(j) < wrap_count);
    end
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      hit_next[j] = (beat_valid & at_or_above_base[j] & (BASE_W'(j) < symbol_length)) | wrapped_next[j];
    end
    for (int j = LANES; j < PHASE_BINS; j++) begin
      hit_next[j] = beat_valid & at_or_above_base[j] & !at_or_above_base[j-LANES] & (BASE_W'(j) < symbol_length);
    end
  end

  // STAGE REGISTERS
  logic [LANES-1:0] wrapped_q;

  always_ff @(posedge clk) begin
    lanes_direct <= rotated_direct;
    lanes_wrapped <= rotated_wrapped;
    bin_hit <= hit_next;
    wrapped_q <= wrapped_next;
  end

  assign bin_wrapped = {{(PHASE_BINS-LANES){1'b0}}, wrapped_q};

endmodule
