// Guard-window energy search over the streamed window sums.
module fold_guard_search
  import ppm_pkg::*;
(
  input  logic                       clk,              // frame engine gated clock
  input  logic                       start,
  input  logic [1:0]                 order,
  input  logic [BASE_W-1:0]          symbol_length,
  input  logic [BASE_W-1:0]          guard_length,
  input  logic                       sample_valid,
  input  logic [SUM_W-1:0]           sample,
  output logic [BASE_W-1:0]          best_phase,
  output logic [ENERGY_W-1:0]        best_energy,
  output logic [BASE_W-1:0]          second_phase,
  output logic [ENERGY_W-1:0]        second_energy
);

  localparam int GUARD_MAX = (20 << MAX_ORDER) / 5;

  // SAMPLE HISTORY
  // Sample j is bin j mod L. The window that ends at sample j covers phase (j + 1) mod L,
  // and the sample that leaves it is the one G samples back.
  logic [SUM_W-1:0]   history [GUARD_MAX];
  logic [BASE_W-1:0]  position;
  logic [SUM_W-1:0]   leaving;

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      history[0] <= sample;
      for (int k = 1; k < GUARD_MAX; k++) begin
        history[k] <= history[k-1];
      end
    end
  end

  always_comb begin
    case (order)
      2'd0:    leaving = history[3];
      2'd1:    leaving = history[7];
      2'd2:    leaving = history[15];
      default: leaving = history[GUARD_MAX-1];
    endcase
  end

  always_ff @(posedge clk) begin
    if (start) begin
      position <= '0;
    end else if (sample_valid) begin
      position <= position + 1'b1;
    end
  end

  // WINDOW DIFFERENCE
  logic                      tap_valid;
  logic                      tap_subtract;
  logic                      tap_window;
  logic [SUM_W-1:0]          tap_sample;
  logic [SUM_W-1:0]          tap_leaving;
  logic                      step_valid;
  logic                      step_window;
  logic signed [SUM_W:0]     difference;

  always_ff @(posedge clk) begin
    if (start) begin
      tap_valid <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      tap_valid <= sample_valid;
      step_valid <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    tap_subtract <= (position >= guard_length);
    tap_window <= (position >= guard_length - 1'b1);
    tap_sample <= sample;
    tap_leaving <= leaving;
  end

  always_ff @(posedge clk) begin
    step_window <= tap_window;
    if (tap_subtract) begin
      difference <= $signed({1'b0, tap_sample}) - $signed({1'b0, tap_leaving});
    end else begin
      difference <= $signed({1'b0, tap_sample});
    end
  end

  // WINDOW ENERGY
  // The accumulator is split in two halves, and the upper half adds the carry of the lower
  // half one cycle later. A sample can then arrive in every cycle.
  localparam int LOW_W = 13;
  localparam int HIGH_W = ENERGY_W - LOW_W;

  logic                      low_valid;
  logic                      low_window;
  logic                      low_carry;
  logic [LOW_W-1:0]          energy_low;
  logic [SUM_W-LOW_W:0]      difference_high;
  logic                      energy_valid;
  logic [LOW_W-1:0]          energy_low_aligned;
  logic [HIGH_W-1:0]         energy_high;
  logic [ENERGY_W-1:0]       energy;

  always_ff @(posedge clk) begin
    if (start) begin
      low_valid <= 1'b0;
      low_carry <= 1'b0;
      energy_low <= '0;
      difference_high <= '0;
    end else begin
      low_valid <= step_valid & step_window;
      if (step_valid) begin
        {low_carry, energy_low} <= {1'b0, energy_low} + {1'b0, difference[LOW_W-1:0]};
        difference_high <= difference[SUM_W:LOW_W];
      end else begin
        low_carry <= 1'b0;
        difference_high <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      energy_valid <= 1'b0;
      energy_high <= '0;
    end else begin
      energy_valid <= low_valid;
      energy_high <= energy_high + {{(HIGH_W-SUM_W+LOW_W-1){difference_high[SUM_W-LOW_W]}}, difference_high} + HIGH_W'(low_carry);
    end
  end

  always_ff @(posedge clk) begin
    energy_low_aligned <= energy_low;
  end

  assign energy = {energy_high, energy_low_aligned};

  // LEAST AND SECOND LEAST
  // Keys compare energy first and phase second. Ties then go to the lower phase, although
  // the phases arrive starting from G.
  logic [BASE_W-1:0]            phase;
  logic [ENERGY_W+BASE_W-1:0]   key;
  logic [ENERGY_W+BASE_W-1:0]   best_key;
  logic [ENERGY_W+BASE_W-1:0]   second_key;

  assign key = {energy, phase};
  assign best_key = {best_energy, best_phase};
  assign second_key = {second_energy, second_phase};

  always_ff @(posedge clk) begin
    if (start) begin
      phase <= guard_length;
    end else if (energy_valid) begin
      if (phase == symbol_length - 1'b1) begin
        phase <= '0;
      end else begin
        phase <= phase + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      best_energy <= '1;
      best_phase <= '1;
      second_energy <= '1;
      second_phase <= '1;
    end else if (energy_valid) begin
      if (key < best_key) begin
        best_energy <= energy;
        best_phase <= phase;
        second_energy <= best_energy;
        second_phase <= best_phase;
      end else if (key < second_key) begin
        second_energy <= energy;
        second_phase <= phase;
      end
    end
  end

endmodule
