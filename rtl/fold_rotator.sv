// Sixteen-lane barrel rotator that moves lane i to lane (i + amount) mod 16.
module fold_rotator
  import ppm_pkg::*;
(
  input  logic [LANES*COUNT_W-1:0]   lanes_in,
  input  logic [$clog2(LANES)-1:0]   amount,
  output logic [LANES*COUNT_W-1:0]   lanes_out
);

  localparam int WIDTH = LANES * COUNT_W;
  localparam int STAGES = $clog2(LANES);

  logic [WIDTH-1:0] stage [STAGES+1];

  always_comb begin
    stage[0] = lanes_in;
    for (int s = 0; s < STAGES; s++) begin
      if (amount[s]) begin
        stage[s+1] = (stage[s] << (COUNT_W << s)) | (stage[s] >> (WIDTH - (COUNT_W << s)));
      end else begin
        stage[s+1] = stage[s];
      end
    end
  end

  assign lanes_out = stage[STAGES];

endmodule
