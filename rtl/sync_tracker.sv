// Slot-rate hypothesis tracker: lane 0 bin, next slip and rate phase.
module sync_tracker (
  input  logic        clk,
  input  logic        clear,      // reset or restart
  input  logic        advance,    // accepted slot beat on in_
  input  logic [7:0]  length,     // symbol length L
  input  logic [23:0] rate,       // signed, 2^-24 slot per beat
  input  logic        inhibit,    // a +1 slip after this beat is not allowed
  output logic [7:0]  base,
  output logic [1:0]  slip,       // 01 is +1, 11 is -1
  output logic [1:0]  previous_slip,
  output logic        wrap
);

  // NEXT BASE
  // All three steps are formed from the base register and the slip only
  // selects one, to keep the base loop short.
  logic [8:0] step_sum [3];
  logic [2:0] step_wrap;
  logic [7:0] step_base [3];

  always_comb begin
    for (int step = 0; step < 3; step++) begin
      step_sum[step] = {1'b0, base} + 9'(15 + step);
      step_wrap[step] = step_sum[step] >= {1'b0, length};
      step_base[step] = step_wrap[step] ? 8'(step_sum[step] - {1'b0, length}) : step_sum[step][7:0];
    end
  end

  logic [7:0] base_next;

  always_comb begin
    case (slip)
      2'b01: begin
        base_next = step_base[2];
        wrap = step_wrap[2];
      end
      2'b11: begin
        base_next = step_base[0];
        wrap = step_wrap[0];
      end
      default: begin
        base_next = step_base[1];
        wrap = step_wrap[1];
      end
    endcase
  end

  // RATE ACCUMULATOR
  logic [23:0] fraction;
  logic [25:0] fraction_sum;
  logic        carry;
  logic        borrow;
  logic        step_up;

  assign fraction_sum = {2'b00, fraction} + {{2{rate[23]}}, rate};
  assign borrow = fraction_sum[25];
  assign carry = fraction_sum[24] && !fraction_sum[25];
  assign step_up = carry && !inhibit;

  // STATE
  always_ff @(posedge clk) begin
    if (clear) begin
      base <= 8'd0;
      slip <= 2'b00;
      previous_slip <= 2'b00;
      fraction <= 24'd0;
    end else if (advance) begin
      base <= base_next;
      previous_slip <= slip;
      if (step_up) begin
        slip <= 2'b01;
      end else if (borrow) begin
        slip <= 2'b11;
      end else begin
        slip <= 2'b00;
      end
      if (!(carry && inhibit)) begin
        fraction <= fraction_sum[23:0];
      end
    end
  end

endmodule
