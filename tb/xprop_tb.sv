// Four-state run that replays a reference case from an all-X start and flags unknown control outputs.
`timescale 1ns / 1ps

// Partition instances as the top names them. The run script overrides these for another naming.
`ifndef FOLD0
`define FOLD0 dut.u_fold0
`define FOLD1 dut.u_fold1
`define FOLD2 dut.u_fold2
`define FOLD3 dut.u_fold3
`endif

module xprop_tb;

  // LIMITS
  localparam int MAX_LINES = 2 ** 19;
  localparam int RESET_CYCLES = 4;        // the specification's minimum reset length
  localparam int TOP_DEFINED = 3;         // outputs are cleared from cycle a + 3
  localparam int FOLD_DEFINED = 4;        // partitions are reset one cycle after the top
  localparam int SHOWN_FAILURES = 10;

  // DESIGN PORTS
  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic        in_ctrl;
  logic [63:0] in_data;
  logic        scan_en;
  logic [11:0] scan_in;
  logic        out_valid;
  logic        out_ctrl;
  logic        out_sym;
  logic        out_cw;
  logic [63:0] out_data;
  logic [11:0] scan_out;

  ppm_sync dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ctrl   (in_ctrl),
    .in_data   (in_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .out_valid (out_valid),
    .out_ctrl  (out_ctrl),
    .out_sym   (out_sym),
    .out_cw    (out_cw),
    .out_data  (out_data),
    .scan_out  (scan_out)
  );

  // PARTITION REPORTS
  // A space ends each macro before the port name, because an escaped instance name in a netlist ends
  // only at white space.
  logic [3:0]       rep_valid;
  logic [3:0][15:0] rep_data;

  assign rep_valid[0] = `FOLD0 .rep_valid;
  assign rep_valid[1] = `FOLD1 .rep_valid;
  assign rep_valid[2] = `FOLD2 .rep_valid;
  assign rep_valid[3] = `FOLD3 .rep_valid;
  assign rep_data[0] = `FOLD0 .rep_data;
  assign rep_data[1] = `FOLD1 .rep_data;
  assign rep_data[2] = `FOLD2 .rep_data;
  assign rep_data[3] = `FOLD3 .rep_data;

  // CASE DATA
  logic [71:0] stimulus [MAX_LINES];
  string       case_name;
  int          cycle_limit;
  int          first_line;

  // RESULTS
  int failures;
  int data_beats;
  int control_beats;
  int report_words;

  task automatic flag(int cycle, string signal, string value);
    failures++;
    if (failures <= SHOWN_FAILURES) begin
      $display("XPROP FAIL cycle %0d: %s = %s", cycle, signal, value);
    end
  endtask

  // INPUTS
  // Data and the control flag are driven unknown whenever no beat is offered, since a beat that is not
  // accepted must have no effect.
  task automatic drive(int cycle);
    logic [71:0] line;

    scan_en = 1'b0;
    scan_in = '0;
    if (cycle < RESET_CYCLES) begin
      rst_n = 1'b0;
      in_valid = 1'b0;
      in_ctrl = 1'bx;
      in_data = 'x;
      return;
    end
    line = stimulus[first_line + cycle - RESET_CYCLES];
    rst_n = line[66];
    in_valid = line[64];
    in_ctrl = line[64] ? line[65] : 1'bx;
    in_data = line[64] ? line[63:0] : 'x;
  endtask

  // CHECKS
  task automatic check(int cycle);
    if (cycle >= TOP_DEFINED) begin
      if ($isunknown(out_valid)) flag(cycle, "out_valid", $sformatf("%b", out_valid));
      if ($isunknown(out_ctrl)) flag(cycle, "out_ctrl", $sformatf("%b", out_ctrl));
      if ($isunknown(out_sym)) flag(cycle, "out_sym", $sformatf("%b", out_sym));
      if ($isunknown(out_cw)) flag(cycle, "out_cw", $sformatf("%b", out_cw));
      if (out_valid === 1'b1 && $isunknown(out_data)) flag(cycle, "out_data", $sformatf("%h", out_data));
      if (out_valid === 1'b1 && out_ctrl === 1'b0) data_beats++;
      if (out_valid === 1'b1 && out_ctrl === 1'b1) control_beats++;
    end
    if (cycle >= FOLD_DEFINED) begin
      for (int fold = 0; fold < 4; fold++) begin
        if ($isunknown(rep_valid[fold])) begin
          flag(cycle, $sformatf("u_fold%0d rep_valid", fold), $sformatf("%b", rep_valid[fold]));
        end
        if (rep_valid[fold] === 1'b1 && $isunknown(rep_data[fold])) begin
          flag(cycle, $sformatf("u_fold%0d rep_data", fold), $sformatf("%h", rep_data[fold]));
        end
        if (rep_valid[fold] === 1'b1) report_words++;
      end
    end
  endtask

  // RUN
  // Inputs change a quarter period after the opening edge and outputs are sampled a quarter period
  // before the closing edge.
  initial begin
    int          cycle;
    logic [71:0] line;

    if (!$value$plusargs("case=%s", case_name)) case_name = "workload";
    if (!$value$plusargs("cycles=%d", cycle_limit)) cycle_limit = 4000;
    $readmemh({"tests/cases/", case_name, ".stim"}, stimulus);

    // The case's own leading reset is replaced by ours.
    first_line = 0;
    while (first_line < MAX_LINES && stimulus[first_line][66] !== 1'b1) begin
      first_line++;
    end
    if (first_line == MAX_LINES) $fatal(1, "XPROP FAIL case %s has no cycle out of reset", case_name);

    clk = 1'b0;
    cycle = 0;
    while (cycle < cycle_limit) begin
      if (cycle >= RESET_CYCLES) begin
        line = stimulus[first_line + cycle - RESET_CYCLES];
        if ($isunknown(line) || line[71]) begin
          break;
        end
      end
      clk = 1'b1;
      #0.25;
      drive(cycle);
      #0.25;
      clk = 1'b0;
      #0.25;
      check(cycle);
      #0.25;
      cycle++;
    end

    $display("case %s: %0d cycles, %0d data beats, %0d control beats, %0d report words",
             case_name, cycle, data_beats, control_beats, report_words);
    if (failures > 0) begin
      $fatal(1, "XPROP FAIL %0d unknown values after reset", failures);
    end
    $display("XPROP PASS");
    $finish;
  end

endmodule
