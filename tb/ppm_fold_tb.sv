// Self-checking testbench of one fold partition driven at its own ports.
module ppm_fold_tb;

  // STREAM SETTINGS
  localparam int ORDER = 0;
  localparam int DATA_SLOTS = 16 << ORDER;
  localparam int GUARD_SLOTS = DATA_SLOTS / 4;
  localparam int SYMBOL_SLOTS = DATA_SLOTS + GUARD_SLOTS;
  localparam int LANES = 16;
  localparam int GROUP_BINS = 8;
  localparam int FRAME_SYMBOLS = 1024;      // shortest frame
  localparam int GAP_ODDS = 8;              // one cycle in eight carries no slot beat
  localparam int REPORT_DELAY = 512;
  localparam int REPORT_WORDS = 5;
  localparam int PASS_DONE = 32;            // every group dumped, report words known
  localparam int RESET_CYCLES = 4;
  localparam int RESET_INTO_PASS = 40;
  localparam int MAX_CYCLES = 30000;
  localparam int HISTORY_FRAMES = 16;
  localparam int MAX_REPORTS = 16;
  localparam int MIN_COMPLETE_REPORTS = 4;

  // DESIGN PORTS
  logic        clk;
  logic        rst_n;
  logic        slot_valid;
  logic        slot_wrap;
  logic [7:0]  slot_base;
  logic [63:0] slot_data;
  logic [1:0]  cfg_order;
  logic [11:0] cfg_frame_syms;
  logic [3:0]  cfg_window;
  logic        cfg_restart;
  logic        scan_en;
  logic [11:0] scan_in;
  logic        rep_valid;
  logic [15:0] rep_data;
  logic [11:0] scan_out;

  ppm_fold dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot_valid     (slot_valid),
    .slot_wrap      (slot_wrap),
    .slot_base      (slot_base),
    .slot_data      (slot_data),
    .cfg_order      (cfg_order),
    .cfg_frame_syms (cfg_frame_syms),
    .cfg_window     (cfg_window),
    .cfg_restart    (cfg_restart),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .rep_valid      (rep_valid),
    .rep_data       (rep_data),
    .scan_out       (scan_out)
  );

  // RANDOM NUMBERS
  // A local xorshift generator keeps the stream identical in every simulator and netlist run.
  logic [31:0] random_state;

  function automatic int next_random(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 32'(limit));
  endfunction

  // FAILURE
  int cycle;

  task automatic fail(string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    $display("BENCH FAIL");
    $fatal(1, "cycle %0d: %s", cycle, text);
  endtask

  // SCENARIO
  // Stage 0 is cut by a restart in its second report, stage 1 by a reset in a window pass,
  // and stage 2 ends after its second report.
  int stage;
  int stage_reports;
  int stage_window [3];
  int stage_phase [3];
  int stage_rate [3];
  int restart_cycle;
  int reset_start;
  int reset_end;
  int end_cycle;

  // TRACKER
  int base;
  int slip;
  int fraction;

  // EXPECTED FRAMES
  // Group g of the bins takes beats up to cycle c+g into the frame that ends in cycle c.
  int symbols;
  int frames_ended;
  int last_frame_end;
  int histogram [HISTORY_FRAMES][SYMBOL_SLOTS];

  // EXPECTED REPORTS
  int          report_count;
  int          report_first [MAX_REPORTS];
  int          report_last [MAX_REPORTS];
  int          report_frame [MAX_REPORTS];
  int          report_window [MAX_REPORTS];
  logic [15:0] report_word [MAX_REPORTS][REPORT_WORDS];
  int          complete_reports;
  int          cut_reports;

  task automatic start_stage(int next_stage);
    stage = next_stage;
    stage_reports = 0;
    cfg_order = 2'(ORDER);
    cfg_frame_syms = 12'(FRAME_SYMBOLS - 1);
    cfg_window = 4'(stage_window[next_stage]);
    base = 0;
    slip = 0;
    fraction = 0;
    symbols = 0;
    frames_ended = 0;
    last_frame_end = -1;
    for (int frame = 0; frame < HISTORY_FRAMES; frame++) begin
      for (int bin = 0; bin < SYMBOL_SLOTS; bin++) begin
        histogram[frame][bin] = 0;
      end
    end
  endtask

  // Reset or restart on the pins in cycle r clears the report outputs from cycle r+2.
  task automatic clear_partition(int clear_cycle);
    for (int report = 0; report < report_count; report++) begin
      if (report_last[report] > clear_cycle + 1) begin
        if (report_first[report] <= clear_cycle + 1) begin
          cut_reports++;
        end
        report_last[report] = clear_cycle + 1;
      end
    end
  endtask

  // REPORT CONTENTS
  task automatic compute_report(int report);
    int sums [SYMBOL_SLOTS];
    int energy [SYMBOL_SLOTS];
    int best;
    int second;

    for (int bin = 0; bin < SYMBOL_SLOTS; bin++) begin
      sums[bin] = 0;
      for (int age = 0; age < report_window[report]; age++) begin
        sums[bin] += histogram[(report_frame[report] - age) % HISTORY_FRAMES][bin];
      end
    end

    for (int phase = 0; phase < SYMBOL_SLOTS; phase++) begin
      energy[phase] = 0;
      for (int slot = 0; slot < GUARD_SLOTS; slot++) begin
        energy[phase] += sums[(phase + DATA_SLOTS + slot) % SYMBOL_SLOTS];
      end
    end

    best = 0;
    for (int phase = 1; phase < SYMBOL_SLOTS; phase++) begin
      if (energy[phase] < energy[best]) begin
        best = phase;
      end
    end
    second = (best == 0) ? 1 : 0;
    for (int phase = 0; phase < SYMBOL_SLOTS; phase++) begin
      if (phase != best && energy[phase] < energy[second]) begin
        second = phase;
      end
    end

    report_word[report][0] = {8'(best), 8'(second)};
    report_word[report][1] = 16'(energy[best] >> 16);
    report_word[report][2] = 16'(energy[best]);
    report_word[report][3] = 16'(energy[second] >> 16);
    report_word[report][4] = 16'(energy[second]);
  endtask

  // SLOT BEATS
  function automatic logic [3:0] slot_count(int bin);
    int position;

    position = (bin - stage_phase[stage] + SYMBOL_SLOTS) % SYMBOL_SLOTS;
    if (position < DATA_SLOTS) begin
      return 4'(6 + next_random(10));
    end
    return 4'(next_random(3));
  endfunction

  task automatic send_beat();
    int bin;
    int frame;
    int sum;
    logic [3:0] count;

    slot_valid = 1'b1;
    slot_base = 8'(base);
    slot_wrap = (base + LANES + slip >= SYMBOL_SLOTS);
    for (int lane = 0; lane < LANES; lane++) begin
      bin = (base + lane) % SYMBOL_SLOTS;
      count = slot_count(bin);
      slot_data[4*lane +: 4] = count;
      frame = frames_ended;
      if (frames_ended > 0 && last_frame_end + bin / GROUP_BINS >= cycle) begin
        frame = frames_ended - 1;
      end
      histogram[frame % HISTORY_FRAMES][bin] += int'(count);
    end

    // Frame end
    if (slot_wrap) begin
      symbols++;
      if (symbols == FRAME_SYMBOLS) begin
        symbols = 0;
        frames_ended++;
        last_frame_end = cycle;
        for (int next_bin = 0; next_bin < SYMBOL_SLOTS; next_bin++) begin
          histogram[frames_ended % HISTORY_FRAMES][next_bin] = 0;
        end
        if (frames_ended >= stage_window[stage]) begin
          schedule_report();
        end
      end
    end

    // Tracker step
    base = (base + LANES + slip) % SYMBOL_SLOTS;
    sum = fraction + stage_rate[stage];
    if (sum >= 2 ** 24) begin
      slip = 1;
      fraction = sum - 2 ** 24;
    end else if (sum < 0) begin
      slip = -1;
      fraction = sum + 2 ** 24;
    end else begin
      slip = 0;
      fraction = sum;
    end
  endtask

  task automatic schedule_report();
    if (report_count == MAX_REPORTS) begin
      fail("more reports than the bench can hold");
    end
    report_first[report_count] = cycle + REPORT_DELAY;
    report_last[report_count] = cycle + REPORT_DELAY + REPORT_WORDS - 1;
    report_frame[report_count] = frames_ended - 1;
    report_window[report_count] = stage_window[stage];
    stage_reports++;

    // Scenario events
    if (stage == 0 && stage_reports == 2) begin
      restart_cycle = report_first[report_count] + 2;
    end
    if (stage == 1 && stage_reports == 2) begin
      reset_start = cycle + RESET_INTO_PASS;
      reset_end = reset_start + RESET_CYCLES + next_random(4);
    end
    if (stage == 2 && stage_reports == 2) begin
      end_cycle = report_last[report_count] + 8;
    end
    report_count++;
  endtask

  task automatic send_gap();
    slot_valid = 1'b0;
    slot_wrap = 1'(next_random(2));
    slot_base = 8'(next_random(256));
    slot_data = {32'(next_random(2 ** 30)), 32'(next_random(2 ** 30))};
  endtask

  // INPUTS OF ONE CYCLE
  task automatic drive_cycle();
    bit quiet;

    quiet = 1'b0;
    cfg_restart = 1'b0;
    rst_n = 1'b1;
    if (cycle >= reset_start && cycle <= reset_end) begin
      rst_n = (cycle == reset_end);
      quiet = 1'b1;
    end
    if (cycle == reset_start) begin
      clear_partition(cycle);
      start_stage((cycle == 0) ? 0 : stage + 1);
    end
    if (cycle == restart_cycle) begin
      cfg_restart = 1'b1;
      quiet = 1'b1;
      clear_partition(cycle);
      start_stage(stage + 1);
    end

    if (!quiet && next_random(GAP_ODDS) != 0) begin
      send_beat();
    end else begin
      send_gap();
    end

    for (int report = 0; report < report_count; report++) begin
      if (cycle == report_first[report] - REPORT_DELAY + PASS_DONE && report_last[report] >= report_first[report]) begin
        compute_report(report);
      end
    end
  endtask

  // OUTPUTS OF ONE CYCLE
  // rep_data must be 0 in every cycle in which rep_valid is low, reset included.
  task automatic check_cycle();
    bit          want_valid;
    logic [15:0] want_data;

    want_valid = 1'b0;
    want_data = '0;
    for (int report = 0; report < report_count; report++) begin
      if (cycle >= report_first[report] && cycle <= report_last[report]) begin
        want_valid = 1'b1;
        want_data = report_word[report][cycle - report_first[report]];
        if (cycle == report_first[report] + REPORT_WORDS - 1) begin
          complete_reports++;
        end
      end
    end

    if ($isunknown(rep_valid) || $isunknown(rep_data)) begin
      fail($sformatf("unknown report output, rep_valid=%b rep_data=%h", rep_valid, rep_data));
    end
    if (!rep_valid && rep_data != '0) begin
      fail($sformatf("rep_data=%04h while rep_valid is low", rep_data));
    end
    if (rep_valid != want_valid) begin
      fail($sformatf("rep_valid=%0d, expected %0d", rep_valid, want_valid));
    end
    if (want_valid && rep_data != want_data) begin
      fail($sformatf("report word rep_data=%04h, expected %04h", rep_data, want_data));
    end
  endtask

  // CLOCK AND STIMULUS
  // Inputs change a quarter period after the opening edge and outputs are sampled a quarter
  // period before the closing edge.
  initial begin
    int      seed;
    int      quarter_ps;
    real     period_ns;
    int      period_ps;
    realtime quarter_delay;
    realtime last_delay;

    clk = 1'b0;
    rst_n = 1'b0;
    slot_valid = 1'b0;
    slot_wrap = 1'b0;
    slot_base = '0;
    slot_data = '0;
    cfg_order = '0;
    cfg_frame_syms = '0;
    cfg_window = '0;
    cfg_restart = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    report_count = 0;
    complete_reports = 0;
    cut_reports = 0;
    stage = 0;
    restart_cycle = -1;
    end_cycle = -1;
    cycle = 0;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    quarter_ps = period_ps / 4;
    quarter_delay = quarter_ps * 1ps;
    last_delay = (period_ps - 3 * quarter_ps) * 1ps;

    // Stage settings
    // The middle stage sums two or three frames, so that its reports read older ring entries.
    random_state = 32'h9E3779B9 ^ 32'(seed);
    for (int warm = 0; warm < 8; warm++) begin
      void'(next_random(2));
    end
    for (int index = 0; index < 3; index++) begin
      stage_window[index] = (index == 1) ? 2 + next_random(2) : 1 + next_random(2);
      stage_phase[index] = next_random(SYMBOL_SLOTS);
      stage_rate[index] = (2 ** 24) / (4 + next_random(12));
      if (next_random(2) != 0) begin
        stage_rate[index] = -stage_rate[index];
      end
    end
    reset_start = 0;
    reset_end = RESET_CYCLES + next_random(4);
    $display("seed %0d: windows %0d %0d %0d, phases %0d %0d %0d, %0d ps", seed, stage_window[0], stage_window[1],
             stage_window[2], stage_phase[0], stage_phase[1], stage_phase[2], period_ps);

    // Apply and compare
    while (cycle != end_cycle) begin
      if (cycle == MAX_CYCLES) begin
        fail("the scenario did not end");
      end
      #(quarter_delay);
      drive_cycle();
      #(quarter_delay);
      clk = 1'b0;
      #(quarter_delay);
      if (cycle >= 2) begin
        check_cycle();
      end
      #(last_delay);
      clk = 1'b1;
      cycle++;
    end

    // Reports seen
    $display("seed %0d: %0d cycles, %0d reports complete, %0d cut off by a restart", seed, cycle, complete_reports, cut_reports);
    if (complete_reports < MIN_COMPLETE_REPORTS || cut_reports != 1) begin
      fail($sformatf("%0d complete and %0d cut reports, at least %0d and exactly 1 expected", complete_reports, cut_reports,
                     MIN_COMPLETE_REPORTS));
    end
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(MAX_CYCLES * 12ns);
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $fatal(1, "watchdog expired");
  end

endmodule
