// Marker fold against its copy with mutant 95, on one fold feed and one tracked SRAM word.
`ifndef LEAST_FRAME_LENGTH
`define LEAST_FRAME_LENGTH 1023
`endif

module sync_marker_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        abort,
  input logic [2:0]  shift,
  input logic        sym_valid,
  input logic [11:0] sym_index,
  input logic        sym_last_in_word,
  input logic        first_frame,
  input logic        last_frame,
  input logic        frame_end,
  input logic [7:0]  corr_a,
  input logic [7:0]  corr_b,
  input logic [11:0] frame_length,      // N - 1 behind the feed
  input logic [7:0]  tracked_start,     // taken in the first cycle only
  input logic [255:0] start_word
);

  // COPIES
  logic        gold_done;
  logic [7:0]  gold_peak_a;
  logic [7:0]  gold_peak_b;
  logic [11:0] gold_offset_a;
  logic [11:0] gold_offset_b;
  logic        gate_done;
  logic [7:0]  gate_peak_a;
  logic [7:0]  gate_peak_b;
  logic [11:0] gate_offset_a;
  logic [11:0] gate_offset_b;

  sync_marker_fold gold (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .abort            (abort),
    .shift            (shift),
    .sym_valid        (sym_valid),
    .sym_index        (sym_index),
    .sym_last_in_word (sym_last_in_word),
    .first_frame      (first_frame),
    .last_frame       (last_frame),
    .frame_end        (frame_end),
    .corr_a           (corr_a),
    .corr_b           (corr_b),
    .done             (gold_done),
    .peak_a           (gold_peak_a),
    .peak_b           (gold_peak_b),
    .offset_a         (gold_offset_a),
    .offset_b         (gold_offset_b)
  );

  sync_marker_fold_mutant gate (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .abort            (abort),
    .shift            (shift),
    .sym_valid        (sym_valid),
    .sym_index        (sym_index),
    .sym_last_in_word (sym_last_in_word),
    .first_frame      (first_frame),
    .last_frame       (last_frame),
    .frame_end        (frame_end),
    .corr_a           (corr_a),
    .corr_b           (corr_b),
    .done             (gate_done),
    .peak_a           (gate_peak_a),
    .peak_b           (gate_peak_b),
    .offset_a         (gate_offset_a),
    .offset_b         (gate_offset_b)
  );

  // FEED MONITOR
  // The registers load on sym_valid like the input stage of the fold, so that feed_index and
  // feed_first always equal input_index and input_first.
  logic        feed_accept;
  logic        feed_started;     // an entry was taken since the last reset or abort
  logic        feed_first;
  logic [11:0] feed_index;
  logic [11:0] feed_length;
  logic [7:0]  closed_word;      // word of the last entry that closed one
  logic [11:0] next_index;

  assign feed_accept = sym_valid && rst_n && !abort;
  assign next_index = (feed_index == feed_length) ? 12'd0 : feed_index + 12'd1;

  always_ff @(posedge clk) begin
    if (sym_valid) begin
      feed_index <= sym_index;
      feed_first <= first_frame;
    end
    if (sym_valid && sym_last_in_word) begin
      closed_word <= sym_index[11:4];
    end
    if (!rst_n || abort) begin
      feed_started <= 1'b0;
    end else if (sym_valid) begin
      feed_started <= 1'b1;
    end
    feed_length <= frame_length;
  end

  // FEED RULES
  // Each rule cites the section that states it. Entries in a cycle of reset or abort are free,
  // because the fold drops them.
  always_comb begin
    // Interface of the PPM synchronizer, Registers (FRAME_LEN below 1023 is taken as 1023), and
    // Concurrent requests (a fold word is read again only one frame, at least 1,024 symbols, later)
    assume (frame_length >= 12'(`LEAST_FRAME_LENGTH));

    // Interface of the PPM synchronizer, Registers and Concurrent requests (a write of FRAME_LEN
    // restarts acquisition, and a restart during a fold aborts the fold)
    if (feed_started) begin
      assume (frame_length == feed_length);
    end

    if (feed_accept) begin
      // PPM synchronizer specification, Stage D and output flags (n counts 0 to N - 1 and wraps,
      // and the first symbol after an acquire switch is n = 0 of f = 0), and Restart and reset at
      // cycle level (a restart or reset aborts the fold and clears n and f)
      if (feed_started) begin
        assume (sym_index == next_index);
      end else begin
        assume (sym_index == 12'd0);
        assume (first_frame);
      end

      // PPM synchronizer specification, Marker fold (offset n is in word n / 16, lane n mod 16,
      // and the last word of a frame closes at n = N - 1 even when it is not full)
      assume (frame_end == (sym_index == frame_length));
      assume (sym_last_in_word == (sym_index[3:0] == 4'hF || frame_end));

      // PPM synchronizer specification, Marker fold (frame 0 of a fold writes without reading,
      // frames 1 to F - 1 read), and Stage D and output flags (f steps only when n wraps)
      if (feed_started && sym_index != 12'd0) begin
        assume (first_frame == feed_first);
      end
    end
  end

  // SRAM MODEL
  // Both macros are cut out. One word at a free address is tracked in each copy, and a read of
  // any other word gives both copies the same free value. A differing read anywhere would show
  // first at some address, and the proof covers every address as the tracked one. The reader
  // drops the anyconst attribute, so the tracked address is a free input held after the first
  // cycle.
  logic         word_set;
  logic [7:0]   tracked;
  logic [7:0]   tracked_held;
  logic [255:0] gold_value;
  logic [255:0] gate_value;
  logic [255:0] gold_word;
  logic [255:0] gate_word;
  logic         gold_write;
  logic         gold_write_tracked;
  logic         gate_write_tracked;
  logic [7:0]   read_address;

  assign tracked = word_set ? tracked_held : tracked_start;
  assign gold_word = word_set ? gold_value : start_word;
  assign gate_word = word_set ? gate_value : start_word;
  assign gold_write = gold.port_enable && gold.port_write;
  assign gold_write_tracked = gold_write && gold.port_address == tracked;
  assign gate_write_tracked = gate.port_enable && gate.port_write && gate.port_address == tracked;

  always_ff @(posedge clk) begin
    word_set <= 1'b1;
    tracked_held <= tracked;
    gold_value <= gold_write_tracked ? gold.port_data : gold_word;
    gate_value <= gate_write_tracked ? gate.port_data : gate_word;
    read_address <= gold.port_address;
  end

  always_comb begin
    if (gold.read_done) begin
      if (read_address == tracked) begin
        assume (gold.read_data == gold_word);
        assume (gate.read_data == gate_word);
      end else begin
        assume (gold.read_data == gate.read_data);
      end
    end
  end

  // WRITE HISTORY
  logic       gold_wrote;        // a word was written since the last reset or abort
  logic       gold_written;      // the tracked word was
  logic [7:0] gold_last_write;

  always_ff @(posedge clk) begin
    gold_wrote <= (gold_wrote || gold_write) && rst_n && !abort;
    gold_written <= (gold_written || gold_write_tracked) && rst_n && !abort;
    if (gold_write) begin
      gold_last_write <= gold.port_address;
    end
  end

  // OUTPUTS
  always_comb begin
    assert (gold_done == gate_done);
    assert (gold_peak_a == gate_peak_a);
    assert (gold_peak_b == gate_peak_b);
    assert (gold_offset_a == gate_offset_a);
    assert (gold_offset_b == gate_offset_b);
  end

  // SRAM PORT
  // The mutant adds writes. Every access of the design is made by the mutant too, reads are
  // made by both alike, and both read the same data.
  always_comb begin
    assert (gold.port_write == gate.port_write);
    if (gold.write_pending) begin
      assert (gate.write_pending);
    end
    if (gold.port_enable) begin
      assert (gate.port_enable);
      assert (gate.port_address == gold.port_address);
    end
    if (gate.port_enable && !gate.port_write) begin
      assert (gold.port_enable);
    end
    if (gold.read_done && read_address == tracked) begin
      assert (gold_word == gate_word);
    end
  end

  // STATE
  always_comb begin
    assert (gold.input_valid == gate.input_valid);
    assert (gold.input_index == gate.input_index);
    assert (gold.input_close == gate.input_close);
    assert (gold.input_first == gate.input_first);
    assert (gold.input_last == gate.input_last);
    assert (gold.input_final == gate.input_final);
    assert (gold.input_corr_a == gate.input_corr_a);
    assert (gold.input_corr_b == gate.input_corr_b);
    assert (gold.input_shift == gate.input_shift);
    assert (gold.fill_buffer == gate.fill_buffer);
    assert (gold.buffer_word[0] == gate.buffer_word[0]);
    assert (gold.buffer_word[1] == gate.buffer_word[1]);
    assert (gold.close_valid[1] == gate.close_valid[1]);
    assert (gold.close_word[1] == gate.close_word[1]);
    assert (gold.close_last[1] == gate.close_last[1]);
    assert (gold.close_final[1] == gate.close_final[1]);
    assert (gold.close_valid[2] == gate.close_valid[2]);
    assert (gold.close_word[2] == gate.close_word[2]);
    assert (gold.close_last[2] == gate.close_last[2]);
    assert (gold.close_final[2] == gate.close_final[2]);
    assert (gold.close_valid[3] == gate.close_valid[3]);
    assert (gold.close_word[3] == gate.close_word[3]);
    assert (gold.close_last[3] == gate.close_last[3]);
    assert (gold.close_final[3] == gate.close_final[3]);
    assert (gold.close_value[1] == gate.close_value[1]);
    assert (gold.close_first[1] == gate.close_first[1]);
    assert (gold.close_value[2] == gate.close_value[2]);
    assert (gold.close_first[2] == gate.close_first[2]);
    assert (gold.close_lane == gate.close_lane);
    assert (gold.close_buffer == gate.close_buffer);
    assert (gold.select_buffer0 == gate.select_buffer0);
    assert (gold.select_buffer1 == gate.select_buffer1);
    assert (gold.select_close == gate.select_close);
    assert (gold.fresh_word == gate.fresh_word);
    assert (gold.fresh_add == gate.fresh_add);
    assert (gold.read_done == gate.read_done);
    assert (gold.read_word == gate.read_word);
    assert (gold.port_data == gate.port_data);
    assert (gold.write_word_address == gate.write_word_address);
    assert (gold.peak_sample == gate.peak_sample);
    assert (gold.final_sample == gate.final_sample);
    assert (gold.final_delay == gate.final_delay);
    for (int group = 0; group < 4; group++) begin
      assert (gold.u_peak_a.group_best_q[group] == gate.u_peak_a.group_best_q[group]);
      assert (gold.u_peak_b.group_best_q[group] == gate.u_peak_b.group_best_q[group]);
    end
    assert (gold.u_peak_a.group_word == gate.u_peak_a.group_word);
    assert (gold.u_peak_a.group_valid == gate.u_peak_a.group_valid);
    assert (gold.u_peak_a.word_best == gate.u_peak_a.word_best);
    assert (gold.u_peak_a.word_address == gate.u_peak_a.word_address);
    assert (gold.u_peak_a.word_valid == gate.u_peak_a.word_valid);
    assert (gold.u_peak_b.group_word == gate.u_peak_b.group_word);
    assert (gold.u_peak_b.group_valid == gate.u_peak_b.group_valid);
    assert (gold.u_peak_b.word_best == gate.u_peak_b.word_best);
    assert (gold.u_peak_b.word_address == gate.u_peak_b.word_address);
    assert (gold.u_peak_b.word_valid == gate.u_peak_b.word_valid);
  end

  // INDUCTION INVARIANTS
  // A write of the tracked word is on its way while its close or write is in the pipeline.
  logic tracked_pending;
  logic close_in_flight;

  assign tracked_pending = (gold.close_valid[1] && gold.close_word[1] == tracked)
                        || (gold.close_valid[2] && gold.close_word[2] == tracked)
                        || (gold.close_valid[3] && gold.close_word[3] == tracked)
                        || (gold.write_pending && gold.write_word_address == tracked)
                        || (gold_write && gold.port_address == tracked);
  assign close_in_flight = (gold.input_valid && gold.input_close)
                        || gold.close_valid[1] || gold.close_valid[2] || gold.close_valid[3]
                        || gold.write_pending || gold_write;

  always_comb begin
    assert (feed_index == gold.input_index);
    assert (feed_first == gold.input_first);
    if (close_in_flight || gold.input_valid || gold_wrote) begin
      assert (feed_started);
    end
    if (gold_written) begin
      assert (gold_wrote);
    end
    if (feed_started) begin
      assert (feed_index <= feed_length);
      assert (gold.input_close == (feed_index[3:0] == 4'hF || feed_index == feed_length));
    end
    if (feed_started && (feed_index[3:0] == 4'hF || feed_index == feed_length)) begin
      assert (closed_word == feed_index[11:4]);
    end

    // The copies may differ only in a word whose write is on its way, or in one that no read
    // reaches before the first frame of the next fold writes it.
    if (gold_word != gate_word) begin
      assert (!gold_written || tracked_pending);
    end

    // The held write register holds the word last written.
    if (gold_wrote && !gold.write_pending && !gold_write && gold_last_write == tracked) begin
      assert (gold_word == gold.port_data);
    end

    // Words are written in the order in which they close.
    if (feed_started && gold_wrote && !close_in_flight) begin
      assert (gold_last_write == closed_word);
    end

    // Frame 0 writes every word of the frame before a later frame reads one.
    if (feed_started && feed_first && (tracked < feed_index[11:4]
        || (tracked == feed_index[11:4] && gold.input_close && !gold.input_valid))) begin
      assert (gold_written || tracked_pending);
    end
    if (feed_started && !feed_first && tracked <= feed_length[11:4]) begin
      assert (gold_written || tracked_pending);
    end
  end

`ifdef REACH
  // REACHABILITY
  // One fixed feed of 17-symbol frames, with a gap after symbol 15 of frame 1 only. The covers
  // are the mutant's write to the word just read, its write to another word, and a later read
  // of a word in which the copies differed.
  logic [6:0] step;
  logic       differed;

  always_ff @(posedge clk) begin
    if (step != 7'd127) begin
      step <= step + 7'd1;
    end
  end

  always_comb begin
    assume (rst_n == (step != 7'd0));
    assume (!abort);
    assume (sym_valid == (step != 7'd0 && step != 7'd34));
    assume (first_frame == (step <= 7'd17));
    assume (!last_frame);
    assume (frame_length == 12'd16);
    assume (tracked_start == 8'd0);
    assume (start_word == '0);
    assume (shift == 3'd0);
    assume (corr_a == 8'd7);
    assume (corr_b == 8'd3);
  end

  always_ff @(posedge clk) begin
    if (gold_word != gate_word) begin
      differed <= 1'b1;
    end
  end

  always_comb begin
    cover (gate.port_enable && !gold.port_enable && gate.port_address == read_address);
    cover (gate.port_enable && !gold.port_enable && gate.port_address != read_address);
    cover (differed && gold_word == gate_word && gold.read_done && read_address == tracked);
  end
`endif

endmodule
