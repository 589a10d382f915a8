// Self-checking top-level testbench that replays one reference case through the synchronizer.
module ppm_sync_tb;

  // LIMITS
  localparam int MAX_LINES = 2 ** 19;
  localparam int SHOWN_MISMATCHES = 8;
  localparam int LATENCY_CYCLES = 6;      // stages P, I, T, A, D and O
  localparam int WATCHDOG_MARGIN = 1000;
  localparam logic [23:0] NO_SOURCE = 24'hFFFFFF;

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

  // CASE DATA
  logic [71:0] stimulus [MAX_LINES];
  logic [95:0] expected [MAX_LINES];
  logic [1:0]  order_at [MAX_LINES];      // order code that governs a slot beat of this cycle
  int          epoch_at [MAX_LINES];      // count of resets and restarts before this cycle
  logic        slot_at [MAX_LINES];       // a slot beat was accepted in this cycle
  logic        window_at [MAX_LINES];     // inside the throughput window

  string       case_name;
  real         period_ns;
  int          period_ps;
  int          case_cycles;
  bit          case_ready;
  bit          workload;

  // RESULTS
  int          mismatches;
  int          data_beats;
  int          codeword_starts;
  int          read_responses;
  int          measured_latency;

  // OUTPUT CYCLES
  typedef struct packed {
    logic        cw;
    logic        sym;
    logic        ctrl;
    logic        valid;
    logic [63:0] data;
  } beat_t;

  function automatic string show(beat_t beat);
    return $sformatf("valid=%0d ctrl=%0d sym=%0d cw=%0d data=%016h", beat.valid, beat.ctrl, beat.sym, beat.cw, beat.data);
  endfunction

  function automatic bit is_status(beat_t beat);
    return beat.valid && beat.ctrl && beat.data[63:60] == 4'h3;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // FAILURE REPORTING
  // A failing process waits here after $finish, because the simulator still completes the time step.
  bit stopped;

  task automatic report_mismatch(string text);
    mismatches++;
    if (mismatches <= SHOWN_MISMATCHES) begin
      $display("MISMATCH %s", text);
    end
    if (mismatches == SHOWN_MISMATCHES) begin
      $display("case %s: stopped after %0d mismatches", case_name, mismatches);
      $display("BENCH FAIL");
      $finish;
      wait (stopped);
    end
  endtask

  task automatic stop_with_failure(string text);
    $display("ERROR %s", text);
    $display("BENCH FAIL");
    $finish;
    wait (stopped);
  endtask

  // STATUS PACKETS
  // Status packets are matched by content and order alone, because the model and the design may
  // place one in different free output cycles.
  beat_t status_expected [$];
  int    status_expected_cycle [$];
  beat_t status_seen [$];
  int    status_seen_cycle [$];
  int    status_matched;

  task automatic match_status();
    while (status_matched < status_expected.size() && status_matched < status_seen.size()) begin
      if (status_seen[status_matched] != status_expected[status_matched]) begin
        report_mismatch($sformatf("status packet %0d: expected %s (model cycle %0d), seen %s (cycle %0d)",
                                  status_matched, show(status_expected[status_matched]),
                                  status_expected_cycle[status_matched], show(status_seen[status_matched]),
                                  status_seen_cycle[status_matched]));
      end
      status_matched++;
    end
  endtask

  // SYMBOL STRUCTURE
  // Every symbol has exactly M/16 data beats between out_sym flags. A symbol that a reset or restart
  // cuts off is not judged.
  bit   symbol_open;
  int   symbol_epoch;
  int   symbol_beats;
  int   symbol_length;

  // Throughput window bookkeeping, one entry per out_sym data beat whose source is in the window.
  int   window_symbols;
  int   window_data_beats;
  int   mark_source [MAX_LINES];
  int   mark_data_beats [MAX_LINES];    // window data beats up to and including this one
  int   mark_slots [MAX_LINES];         // symbol length L in slots
  int   mark_guard [MAX_LINES];         // guard slots M/4

  task automatic check_structure(int cycle, beat_t seen);
    int source;
    int order_length;
    int epoch;

    if (seen.cw && !seen.sym) begin
      report_mismatch($sformatf("cycle %0d: out_cw without out_sym, seen %s", cycle, show(seen)));
    end
    if (seen.sym && !(seen.valid && !seen.ctrl)) begin
      report_mismatch($sformatf("cycle %0d: out_sym outside a data beat, seen %s", cycle, show(seen)));
    end
    if (!(seen.valid && !seen.ctrl)) begin
      return;
    end

    source = cycle - LATENCY_CYCLES;
    if (source < 0) begin
      report_mismatch($sformatf("cycle %0d: data beat before any input could reach the output", cycle));
      return;
    end
    order_length = 16 << order_at[source];
    epoch = epoch_at[source];

    if (seen.sym) begin
      if (symbol_open && symbol_epoch == epoch && symbol_beats != symbol_length / 16) begin
        report_mismatch($sformatf("cycle %0d: symbol ended after %0d data beats, M = %0d needs %0d",
                                  cycle, symbol_beats, symbol_length, symbol_length / 16));
      end
      symbol_open = 1'b1;
      symbol_epoch = epoch;
      symbol_beats = 1;
      symbol_length = order_length;
    end else if (symbol_open && symbol_epoch == epoch) begin
      symbol_beats++;
      if (symbol_beats > symbol_length / 16) begin
        report_mismatch($sformatf("cycle %0d: data beat %0d of a symbol, M = %0d allows %0d",
                                  cycle, symbol_beats, symbol_length, symbol_length / 16));
      end
    end else begin
      report_mismatch($sformatf("cycle %0d: data beat without out_sym outside any symbol, seen %s", cycle, show(seen)));
    end

    if (window_at[source]) begin
      window_data_beats++;
      if (seen.sym && window_symbols < MAX_LINES) begin
        mark_source[window_symbols] = source;
        mark_data_beats[window_symbols] = window_data_beats;
        mark_slots[window_symbols] = order_length + order_length / 4;
        mark_guard[window_symbols] = order_length / 4;
        window_symbols++;
      end
    end
  endtask

  // CYCLE COMPARISON
  task automatic check_cycle(int cycle);
    logic [95:0] line;
    beat_t       want;
    beat_t       seen;
    logic [23:0] source;
    bit          want_beat;
    bit          want_status;

    line = expected[cycle];
    if (line[70]) begin
      return;
    end
    want = line[67:0];
    seen = {out_cw, out_sym, out_ctrl, out_valid, out_data};
    source = line[95:72];
    want_status = line[68];
    want_beat = want.valid && !want_status;

    if ($isunknown({out_valid, out_ctrl, out_sym, out_cw, out_data})) begin
      report_mismatch($sformatf("cycle %0d: unknown output after reset, seen %s", cycle, show(seen)));
      return;
    end

    if (want_status) begin
      status_expected.push_back(want);
      status_expected_cycle.push_back(cycle);
    end

    if (want_beat) begin
      read_responses += int'(want.ctrl);
      codeword_starts += int'(want.cw);
      if (seen != want) begin
        report_mismatch($sformatf("cycle %0d%s: expected %s, seen %s", cycle,
                                  want.ctrl ? "" : $sformatf(" (source %0d)", source), show(want), show(seen)));
      end
    end else if (is_status(seen)) begin
      status_seen.push_back(seen);
      status_seen_cycle.push_back(cycle);
    end else if (want_status && seen != '0) begin
      report_mismatch($sformatf("cycle %0d: expected an idle output or a status packet, seen %s", cycle, show(seen)));
    end else if (!want_status && seen != want) begin
      report_mismatch($sformatf("cycle %0d: expected %s, seen %s", cycle, show(want), show(seen)));
    end

    // Latency of every expected data beat
    if (want_beat && !want.ctrl) begin
      if (source == NO_SOURCE || int'(source) > cycle) begin
        report_mismatch($sformatf("cycle %0d: expected data beat has no valid source cycle (%06h)", cycle, source));
      end else begin
        data_beats++;
        if (cycle - int'(source) != LATENCY_CYCLES) begin
          report_mismatch($sformatf("cycle %0d: data beat latency %0d cycles from source %0d, constant %0d required",
                                    cycle, cycle - int'(source), source, LATENCY_CYCLES));
        end
        measured_latency = cycle - int'(source);
      end
    end

    check_structure(cycle, seen);
    match_status();
  endtask

  // STIMULUS BOOKKEEPING
  // Track the order code, the slot-rate trackers and the reset and restart epochs from the stimulus
  // alone. A restarting write in cycle t takes effect at the end of cycle t+2, and the slot beat of
  // cycle t+1 is discarded.
  int         epoch;
  logic [1:0] order;
  bit         restart_pending;
  logic [7:0] pending_address;
  logic [31:0] pending_data;
  bit         reset_trailing;

  // The trackers leave out the +1 inhibit, which needs the alignments. It never acts at M = 16
  // or on a hypothesis whose rate is zero or negative.
  int         rate [4];
  int         base [4];
  int         slip [4];
  int         fraction [4];
  logic [7:0] base_at [4][MAX_LINES];
  byte        slip_at [4][MAX_LINES];

  function automatic bit restarts(logic [7:0] address);
    return address <= 8'h04 || address == 8'h07 || (address >= 8'h08 && address <= 8'h0B);
  endfunction

  task automatic clear_trackers();
    for (int h = 0; h < 4; h++) begin
      base[h] = 0;
      slip[h] = 0;
      fraction[h] = 0;
    end
  endtask

  task automatic step_trackers(int cycle);
    int symbol_slots;
    int sum;

    symbol_slots = 20 << order;
    for (int h = 0; h < 4; h++) begin
      base_at[h][cycle] = base[h][7:0];
      slip_at[h][cycle] = byte'(slip[h]);
      base[h] = (base[h] + 16 + slip[h]) % symbol_slots;
      sum = fraction[h] + rate[h];
      if (sum >= 2 ** 24) begin
        slip[h] = 1;
        fraction[h] = sum - 2 ** 24;
      end else if (sum < 0) begin
        slip[h] = -1;
        fraction[h] = sum + 2 ** 24;
      end else begin
        slip[h] = 0;
        fraction[h] = sum;
      end
    end
  endtask

  task automatic note_stimulus(int cycle, logic [71:0] line);
    bit accepted;
    bit discarded;

    accepted = 1'b0;
    discarded = restart_pending;
    if (!line[66]) begin
      epoch++;
      order = 2'd0;
      for (int h = 0; h < 4; h++) begin
        rate[h] = 0;
      end
      clear_trackers();
      restart_pending = 1'b0;
      reset_trailing = 1'b1;
    end else if (reset_trailing) begin
      reset_trailing = 1'b0;
    end else begin
      if (restart_pending) begin
        epoch++;
        if (pending_address == 8'h00) begin
          order = pending_data[1:0];
        end
        if (pending_address >= 8'h08 && pending_address <= 8'h0B) begin
          rate[pending_address - 8'h08] = {{8{pending_data[23]}}, pending_data[23:0]};
        end
        clear_trackers();
        restart_pending = 1'b0;
      end
      if (line[64] && line[65]) begin
        if (line[63:60] == 4'h1 && restarts(line[55:48])) begin
          restart_pending = 1'b1;
          pending_address = line[55:48];
          pending_data = line[31:0];
        end
      end else if (line[64] && !discarded) begin
        accepted = 1'b1;
        step_trackers(cycle);
      end
    end

    order_at[cycle] = order;
    epoch_at[cycle] = epoch;
    slot_at[cycle] = accepted;
    window_at[cycle] = line[70];
  endtask

  // THROUGHPUT FIGURES
  // Every accepted slot is accounted for over whole symbols as a delivered data slot or a dropped
  // guard slot, after the primary tracker's slips. The span runs from the source beat of one data
  // beat 0 to that of a later one. The lane that holds the last sample of data beat 0 (0 to 16)
  // differs between the two ends by the base difference, which must be unambiguous modulo L.
  function automatic int packet_epoch(int packet);
    return epoch_at[status_seen_cycle[packet] - LATENCY_CYCLES];
  endfunction

  task automatic report_throughput();
    int window_cycles;
    int window_slots;
    int start_packet;
    int primary;
    int phase;
    int limit;
    int first;
    int last;
    int symbol_slots;
    int lane_shift;
    int candidate;
    int solutions;
    int slots_span;
    int guard_span;
    int input_slots;
    int net_slips;
    int output_slots;

    window_cycles = 0;
    window_slots = 0;
    for (int cycle = 0; cycle < case_cycles; cycle++) begin
      if (window_at[cycle]) begin
        window_cycles++;
        if (slot_at[cycle]) begin
          window_slots += 16;
        end
      end
    end
    if (window_cycles == 0) begin
      stop_with_failure("the workload case has no throughput window");
    end
    if (data_beats == 0 || window_symbols == 0) begin
      stop_with_failure("the workload case delivered no symbols in its throughput window");
    end

    // Primary alignment from the status packets
    // The span starts under the last status packet before it, or under the first packet after it
    // when a reset or restart came between. It ends at the last packet that still shows the same
    // alignment, because a later switch is only seen at the next packet. A reset or restart ends it
    // at once.
    start_packet = -1;
    for (int packet = 0; packet < status_seen.size(); packet++) begin
      if (status_seen_cycle[packet] <= mark_source[0] + LATENCY_CYCLES) begin
        start_packet = packet;
      end
    end
    if (start_packet < 0 || packet_epoch(start_packet) != epoch_at[mark_source[0]]) begin
      start_packet++;
    end
    if (start_packet >= status_seen.size() || !status_seen[start_packet].data[52]) begin
      stop_with_failure("no status packet with an active alignment at the throughput window");
    end
    primary = status_seen[start_packet].data[51:50];
    phase = status_seen[start_packet].data[47:40];
    first = 0;
    while (first < window_symbols && mark_source[first] + LATENCY_CYCLES < status_seen_cycle[start_packet]) begin
      first++;
    end
    limit = case_cycles;
    for (int packet = start_packet + 1; packet < status_seen.size(); packet++) begin
      if (packet_epoch(packet) != packet_epoch(start_packet)) begin
        limit = status_seen_cycle[packet];
        break;
      end
      if (!status_seen[packet].data[52] || status_seen[packet].data[51:50] != primary
          || status_seen[packet].data[47:40] != phase) begin
        limit = status_seen_cycle[packet - 1];
        break;
      end
    end

    // Last span end with an unambiguous lane shift
    if (first >= window_symbols) begin
      stop_with_failure("no symbol starts after the first status packet of the throughput window");
    end
    symbol_slots = mark_slots[first];
    last = -1;
    lane_shift = 0;
    for (int mark = first + 1; mark < window_symbols; mark++) begin
      if (mark_source[mark] + LATENCY_CYCLES > limit || epoch_at[mark_source[mark]] != epoch_at[mark_source[first]]) begin
        break;
      end
      candidate = (int'(base_at[primary][mark_source[mark]]) - int'(base_at[primary][mark_source[first]]) + symbol_slots) % symbol_slots;
      solutions = 0;
      for (int shift = -16; shift <= 16; shift++) begin
        if ((shift + symbol_slots) % symbol_slots == candidate) begin
          solutions++;
        end
      end
      if (solutions == 1) begin
        last = mark;
        lane_shift = (candidate > 16) ? candidate - symbol_slots : candidate;
      end
    end
    if (last < 0) begin
      stop_with_failure($sformatf("no whole symbols to account in the throughput window (%0d symbol starts)", window_symbols));
    end

    slots_span = 0;
    guard_span = 0;
    for (int mark = first; mark < last; mark++) begin
      slots_span += mark_slots[mark];
      guard_span += mark_guard[mark];
    end
    input_slots = 0;
    net_slips = 0;
    for (int cycle = mark_source[first]; cycle <= mark_source[last]; cycle++) begin
      if (slot_at[cycle] && cycle > mark_source[first]) begin
        input_slots += 16;
      end
      if (slot_at[cycle] && cycle < mark_source[last]) begin
        net_slips += slip_at[primary][cycle];
      end
    end
    output_slots = 16 * (mark_data_beats[last] - mark_data_beats[first]) + guard_span;
    $display("throughput: %0d symbols from source cycle %0d to %0d on hypothesis %0d, %0d slots in, %0d net slips, lane shift %0d, %0d data and %0d guard slots out",
             last - first, mark_source[first], mark_source[last], primary, input_slots, net_slips, lane_shift,
             output_slots - guard_span, guard_span);
    if (output_slots != slots_span || input_slots + net_slips != slots_span + lane_shift) begin
      report_mismatch($sformatf("throughput: %0d slots accepted with %0d net slips and lane shift %0d, %0d accounted at the output, %0d in the symbols",
                                input_slots, net_slips, lane_shift, output_slots, slots_span));
    end

    $display("FIGURE slots_per_cycle %0.3f", real'(window_slots) / real'(window_cycles));
    $display("FIGURE latency_cycles %0d", measured_latency);
  endtask

  // CLOCK AND CASE
  // The clock is made here with the stimulus, so inputs change a quarter period after the opening
  // edge and outputs are sampled a quarter period before the closing edge.
  initial begin
    int      quarter_ps;
    realtime quarter_delay;
    realtime last_delay;

    clk = 1'b0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_ctrl = 1'b0;
    in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    case_ready = 1'b0;
    stopped = 1'b0;
    mismatches = 0;
    data_beats = 0;
    codeword_starts = 0;
    read_responses = 0;
    measured_latency = -1;
    status_matched = 0;
    symbol_open = 1'b0;
    symbol_epoch = 0;
    symbol_beats = 0;
    symbol_length = 16;
    window_symbols = 0;
    window_data_beats = 0;
    epoch = 0;
    order = 2'd0;
    restart_pending = 1'b0;
    pending_address = '0;
    pending_data = '0;
    reset_trailing = 1'b0;
    for (int h = 0; h < 4; h++) begin
      rate[h] = 0;
    end
    clear_trackers();

    if (!$value$plusargs("case=%s", case_name)) begin
      stop_with_failure("no +case=NAME given");
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    quarter_ps = period_ps / 4;
    quarter_delay = quarter_ps * 1ps;
    last_delay = (period_ps - 3 * quarter_ps) * 1ps;
    workload = contains(case_name, "workload");

    // Load case files
    for (int line = 0; line < MAX_LINES; line++) begin
      stimulus[line] = '0;
      expected[line] = '0;
    end
    $readmemh({"tests/cases/", case_name, ".stim"}, stimulus);
    $readmemh({"tests/cases/", case_name, ".expect"}, expected);
    case_cycles = -1;
    for (int line = 0; line < MAX_LINES; line++) begin
      if (stimulus[line][71]) begin
        case_cycles = line;
        break;
      end
    end
    if (case_cycles <= 0) begin
      stop_with_failure($sformatf("case %s: no end marker in the stimulus", case_name));
    end
    if (!expected[case_cycles][71]) begin
      stop_with_failure($sformatf("case %s: the expected file does not end at cycle %0d with the stimulus", case_name, case_cycles));
    end
    $display("case %s: %0d cycles at %0d ps", case_name, case_cycles, period_ps);
    case_ready = 1'b1;

    // Apply and compare
    for (int cycle = 0; cycle < case_cycles; cycle++) begin
      #(quarter_delay);
      rst_n = stimulus[cycle][66];
      in_ctrl = stimulus[cycle][65];
      in_valid = stimulus[cycle][64];
      in_data = stimulus[cycle][63:0];
      note_stimulus(cycle, stimulus[cycle]);
      #(quarter_delay);
      clk = 1'b0;
      #(quarter_delay);
      check_cycle(cycle);
      #(last_delay);
      clk = 1'b1;
    end

    // Final checks
    match_status();
    if (status_expected.size() != status_seen.size()) begin
      report_mismatch($sformatf("status packets: %0d expected, %0d seen", status_expected.size(), status_seen.size()));
    end
    if (workload) begin
      report_throughput();
    end
    $display("FIGURE cycles %0d", case_cycles);
    $display("case %s: %0d data beats, %0d codeword starts, %0d read responses, %0d status packets, %0d mismatches",
             case_name, data_beats, codeword_starts, read_responses, status_seen.size(), mismatches);
    if (mismatches != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    realtime watchdog_delay;

    wait (case_ready);
    watchdog_delay = (case_cycles + WATCHDOG_MARGIN) * period_ps * 1ps;
    #(watchdog_delay);
    $display("ERROR case %s: watchdog expired after %0d cycles", case_name, case_cycles + WATCHDOG_MARGIN);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
