// Data beat composed from the current and the previous slot beat.
module sync_aligner (
  input  logic [63:0] current,
  input  logic [63:0] previous,
  input  logic [4:0]  current_shift,    // data lane i takes current lane i + 1 - shift
  input  logic [4:0]  previous_shift,   // data lane i takes previous lane i + shift
  output logic [63:0] aligned
);

  // PLACEMENT
  // The current beat is padded with an empty lane on each side, so a shift
  // of 0 (a data beat whose last slot was skipped) moves it down by one lane.
  logic [71:0] current_wide;
  logic [63:0] current_placed;
  logic [63:0] previous_placed;

  assign current_wide = {4'h0, current, 4'h0} << (4 * current_shift);
  assign current_placed = current_wide[71:8];
  assign previous_placed = (previous_shift > 5'd15) ? 64'd0 : previous >> (4 * previous_shift);

  // LANE SUMS
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic [4:0] sum;
      sum = {1'b0, current_placed[4 * lane +: 4]} + {1'b0, previous_placed[4 * lane +: 4]};
      aligned[4 * lane +: 4] = sum[4] ? 4'hF : sum[3:0];
    end
  end

endmodule
