// Scan shift bench that sends a random pattern through every chain of a stitched netlist.
`timescale 1ns / 1ps

`ifndef SCAN_TOP
`define SCAN_TOP ppm_fold
`endif

module scan_shift_tb;

  // LIMITS
  localparam int CHAINS = 12;
  localparam int PATTERN_BITS = 256;      // bits compared at each scan output
  localparam int MAX_CYCLES = 16384;
  localparam real PERIOD_NS = 10.0;       // mode shift

  // DESIGN PORTS
  // Functional inputs are left open, since every flop takes SI while scan_en is high.
  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  `SCAN_TOP dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // EXPECTED CHAINS
  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];

  // RESULTS
  int first_known [CHAINS];               // first cycle with a known scan output
  int compared [CHAINS];
  int wrong [CHAINS];

  initial begin
    string path;
    int    file;
    int    longest;
    int    cycles;
    int    chain_length;
    int    chain_inverted;
    int    failed;
    logic  value;
    string polarity;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "SCAN FAIL no +chains file");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN FAIL cannot read %s", path);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d", chain_length, chain_inverted) != 2) $fatal(1, "SCAN FAIL short chain list");
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
      if (chain_length > longest) longest = chain_length;
      first_known[chain] = -1;
    end
    $fclose(file);
    cycles = longest + PATTERN_BITS;
    if (cycles > MAX_CYCLES) $fatal(1, "SCAN FAIL chains longer than %0d", MAX_CYCLES - PATTERN_BITS);

    // Each chain starts with 0011, so both values and both edges appear early.
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = cycle < 4 ? cycle >= 2 : $urandom_range(1);
      end
    end

    // SHIFT
    // Inputs change a quarter period after the rising edge and outputs are sampled a quarter period
    // before the next one. Flops start unknown, so a chain's output turns known after its length.
    clk = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk = 1'b1;
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD_NS / 4);
      clk = 1'b0;
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        value = scan_out[chain];
        if (!$isunknown(value) && first_known[chain] < 0) first_known[chain] = cycle;
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN_BITS) begin
          compared[chain]++;
          if (value !== (pattern[chain][cycle - length[chain]] ^ inverted[chain])) wrong[chain]++;
        end
      end
      #(PERIOD_NS / 4);
    end

    // VERDICT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      polarity = inverted[chain] ? "inverting" : "non-inverting";
      $display("chain %0d: %0d flops traced, output known from cycle %0d, %0d of %0d bits wrong, %s",
               chain, length[chain], first_known[chain], wrong[chain], compared[chain], polarity);
      if (wrong[chain] != 0 || first_known[chain] != length[chain]) begin
        $display("SCAN FAIL chain %0d", chain);
        failed++;
      end
    end
    if (failed != 0) $fatal(1, "SCAN FAIL %0d chains", failed);
    $display("SCAN PASS %0d chains, %0d shift cycles at %0.1f ns", CHAINS, cycles, PERIOD_NS);
    $finish;
  end

endmodule
