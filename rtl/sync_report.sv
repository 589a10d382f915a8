// Collector of one partition's five-word guard energy report.
module sync_report (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        rep_valid,
  input  logic [15:0] rep_data,
  output logic        take,            // the fifth word is in the entry register
  output logic [7:0]  incoming_phase,  // best phase of the report being taken
  output logic [7:0]  best_phase,
  output logic [7:0]  second_phase,
  output logic [24:0] best_energy,
  output logic [24:0] second_energy,
  output logic [24:0] next_best_energy,    // buffer contents of the next cycle
  output logic [24:0] next_second_energy
);

  // ENTRY REGISTERS
  logic        word_valid;
  logic [15:0] word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= rep_valid;
    end
  end

  always_ff @(posedge clk) begin
    word <= rep_data;
  end

  // WORD COUNT
  // A report counts only when its run of words follows a low cycle seen after
  // the last restart, so a report cut off by a restart is never taken.
  logic       ready;
  logic [2:0] word_count;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      ready <= 1'b0;
    end else if (!word_valid) begin
      ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !word_valid) begin
      word_count <= 3'd0;
    end else begin
      word_count <= word_count + 3'd1;
    end
  end

  assign take = word_valid && ready && word_count == 3'd4;

  // ASSEMBLY
  logic [63:0] words;
  logic        words_clk;

  clock_gate u_words_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (words_clk)
  );

  always_ff @(posedge words_clk) begin
    words <= {words[47:0], word};
  end

  assign incoming_phase = words[63:56];

  // REPORT BUFFER
  // The energies of the next cycle also go out, so the picker can compare
  // them a cycle early.
  always_comb begin
    if (!rst_n || restart) begin
      next_best_energy = 25'd0;
      next_second_energy = 25'd0;
    end else if (take) begin
      next_best_energy = {words[40:32], words[31:16]};
      next_second_energy = {words[8:0], word};
    end else begin
      next_best_energy = best_energy;
      next_second_energy = second_energy;
    end
  end

  logic buffer_clk;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (take || restart || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (!rst_n || restart) begin
      best_phase <= 8'd0;
      second_phase <= 8'd0;
    end else begin
      best_phase <= words[63:56];
      second_phase <= words[55:48];
    end
  end

  always_ff @(posedge buffer_clk) begin
    best_energy <= next_best_energy;
    second_energy <= next_second_energy;
  end

endmodule
