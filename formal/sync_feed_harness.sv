// Fold feed of the top against the rules under which the marker fold proof holds.
module sync_feed_harness (
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic        in_ctrl,
  input logic [63:0] in_data
);

  // DESIGN
  // Only func mode is covered, so scan_en is tied low (PPM synchronizer specification, Modes and
  // scan). The script cuts out the partitions, the report collectors and the marker fold, and a
  // few values that only set timing. All of them become free.
  ppm_sync dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ctrl   (in_ctrl),
    .in_data   (in_data),
    .scan_en   (1'b0),
    .scan_in   (12'd0),
    .out_valid (),
    .out_ctrl  (),
    .out_sym   (),
    .out_cw    (),
    .out_data  (),
    .scan_out  ()
  );

  // FEED
  logic        fold_rst_n;
  logic        abort;
  logic        sym_valid;
  logic [11:0] sym_index;
  logic        sym_last_in_word;
  logic        first_frame;
  logic        last_frame;
  logic        frame_end;
  logic        done;

  assign fold_rst_n = dut.rst_q;
  assign abort = dut.restart;
  assign sym_valid = dut.fold_valid;
  assign sym_index = dut.fold_index;
  assign sym_last_in_word = dut.fold_last_in_word;
  assign first_frame = dut.fold_first_frame;
  assign last_frame = dut.fold_last_frame;
  assign frame_end = dut.fold_frame_end;
  assign done = dut.fold_done;

  // FRAME LENGTH
  // FRAME_LEN is the N - 1 behind the feed. Like every flip-flop here it starts from 0 and takes
  // its reset value at the first edge, because rst_q starts low. The fold is in reset in that
  // first cycle, so the rules are given 1023 there. The initial value keeps the flag from being
  // folded to a constant before every flip-flop is given its zero start.
  logic        started = 1'b0;
  logic [11:0] frame_length;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign frame_length = started ? dut.frame_length : 12'd1023;

  // FEED MONITOR
  // These registers are those of the marker fold proof, loaded in the same way.
  logic        feed_accept;
  logic        feed_started;     // an entry was taken since the last reset or abort
  logic        feed_first;
  logic        feed_final;       // the last entry closed the last frame of a fold
  logic [11:0] feed_index;
  logic [11:0] feed_length;
  logic [11:0] next_index;

  assign feed_accept = sym_valid && fold_rst_n && !abort;
  assign next_index = (feed_index == feed_length) ? 12'd0 : feed_index + 12'd1;

  always_ff @(posedge clk) begin
    if (sym_valid) begin
      feed_index <= sym_index;
      feed_first <= first_frame;
      feed_final <= last_frame && frame_end;
    end
    if (!fold_rst_n || abort) begin
      feed_started <= 1'b0;
    end else if (sym_valid) begin
      feed_started <= 1'b1;
    end
    feed_length <= frame_length;
  end

  // DONE
  // PPM synchronizer specification, Marker fold (the done pulse comes exactly 8 cycles after the
  // pulse of symbol N - 1 of frame F - 1), and Restart and reset at cycle level (a reset or
  // restart aborts a fold with its done pulse). The sync_feed:done task proves this of the fold.
  logic [7:0] final_delay;

  always_ff @(posedge clk) begin
    final_delay[0] <= feed_accept && sym_last_in_word && last_frame && frame_end;
    for (int stage = 1; stage < 8; stage++) begin
      final_delay[stage] <= final_delay[stage - 1] && fold_rst_n && !abort;
    end
  end

`ifndef FREE_DONE
  always_comb begin
    assume (done == final_delay[7]);
  end
`endif

  // FEED RULES
  always_comb begin
    assert (frame_length >= 12'd1023);

    if (feed_started) begin
      assert (frame_length == feed_length);
    end

    if (feed_accept) begin
      if (feed_started) begin
        assert (sym_index == next_index);
      end else begin
        assert (sym_index == 12'd0);
        assert (first_frame);
      end

      assert (frame_end == (sym_index == frame_length));
      assert (sym_last_in_word == (sym_index[3:0] == 4'hF || frame_end));

      if (feed_started && sym_index != 12'd0) begin
        assert (first_frame == feed_first);
      end
    end
  end

`ifndef FREE_DONE
  // INDUCTION INVARIANTS
  // They rest on the done pulse, so the bad task without it checks the rules alone.
  // Entries in the symbol tag pipeline continue the sequence that the fold has taken, each
  // from the entry ahead of it or, with none ahead, from the feed monitor.
  typedef struct packed {
    logic        valid;
    logic [11:0] index;
    logic        first;
    logic        final_entry;
  } entry_t;

  function automatic logic [11:0] successor(input logic [11:0] index);
    return (index == dut.frame_length) ? 12'd0 : index + 12'd1;
  endfunction

  function automatic logic [11:0] advance(input logic [11:0] index, input logic [1:0] count);
    logic [11:0] result;
    result = successor(index);
    for (int step = 0; step < 3; step++) begin
      if (2'(step) < count) begin
        result = successor(result);
      end
    end
    return result;
  endfunction

  function automatic entry_t tag_entry(input logic [11:0] index, input logic first, input logic last,
                                       input logic final_symbol);
    return '{1'b1, index, first, last && final_symbol};
  endfunction

  // ahead[k] is the entry ahead of tag stage k, and youngest the entry ahead of stage D. A
  // primary pulse held for its secondary pulse sits between tag stage 2 and the feed.
  entry_t tag [3];
  entry_t ahead [3];
  entry_t held;
  entry_t youngest;
  logic   fold_tag [3];
  logic   pair_tag [3];
  logic   fold_held;
  logic   tags_empty;

  always_comb begin
    for (int stage = 0; stage < 3; stage++) begin
      fold_tag[stage] = dut.u_control.tags[stage].fold;
      pair_tag[stage] = dut.u_control.tags[stage].pair;
      tag[stage] = tag_entry(dut.u_control.tags[stage].index, dut.u_control.tags[stage].first_frame,
                             dut.u_control.tags[stage].last_frame, dut.u_control.tags[stage].frame_end);
    end
    fold_held = dut.u_control.held && dut.u_control.held_tag.fold;
    held = tag_entry(dut.u_control.held_tag.index, dut.u_control.held_tag.first_frame,
                     dut.u_control.held_tag.last_frame, dut.u_control.held_tag.frame_end);
    ahead[2] = fold_held ? held : '{feed_started, feed_index, feed_first, feed_final};
    ahead[1] = fold_tag[2] ? tag[2] : ahead[2];
    ahead[0] = fold_tag[1] ? tag[1] : ahead[1];
    youngest = fold_tag[0] ? tag[0] : ahead[0];
    tags_empty = !fold_tag[0] && !fold_tag[1] && !fold_tag[2] && !fold_held;
  end

  // Tag stage of the control against the entry ahead of it.
  task automatic check_tag(input entry_t previous, input entry_t current, input logic frame_end_flag);
    if (previous.valid && !previous.final_entry) begin
      assert (current.index == successor(previous.index));
      if (current.index != 12'd0) begin
        assert (current.first == previous.first);
      end
    end else begin
      assert (current.index == 12'd0);
      assert (current.first);
    end
    assert (current.index <= dut.frame_length);
    assert (frame_end_flag == (current.index == dut.frame_length));
  endtask

  logic starting;                // a data beat that starts a fold is on its way
  logic waiting;                 // the next data beat sent will start a fold
  logic acquire_pending;
  logic clear_on_way;            // an acquire switch's clear has not yet reached stage D
  logic fold_open;

  assign starting = dut.u_input.u_alignment.beat_start || dut.u_pipeline.transit_start
                 || dut.u_pipeline.align_start || dut.u_pipeline.beat_start;
  assign waiting = dut.active_valid && !dut.u_input.u_alignment.synced[0]
                && !dut.u_input.u_alignment.last_switch_track;
  assign acquire_pending = dut.pending_valid && !dut.pending_track;
  assign clear_on_way = dut.u_input.u_alignment.beat_clear || dut.u_pipeline.transit_clear
                     || dut.u_pipeline.align_clear || dut.u_pipeline.beat_clear;
  assign fold_open = dut.u_control.fold_started;

  always_comb begin
    if (started) begin
      assert (dut.frame_length >= 12'd1023);
      assert (dut.fold_count >= 5'd1 && dut.fold_count <= 5'd16);
    end
    if (feed_started) begin
      assert (feed_index <= dut.frame_length);
      if (feed_final) begin
        assert (feed_index == dut.frame_length);
      end
    end

    // Each paired tag has its correlation pulse on the way.
    if (pair_tag[0]) begin
      assert (dut.u_corr_a.input_valid && dut.u_corr_a.input_last);
    end
    if (pair_tag[1]) begin
      assert (dut.u_corr_a.symbol_done);
    end
    if (pair_tag[2]) begin
      assert (dut.u_corr_a.corr_valid);
    end
    for (int stage = 0; stage < 3; stage++) begin
      if (fold_tag[stage]) begin
        assert (pair_tag[stage]);
      end
    end

    if (fold_held) begin
      check_tag('{feed_started, feed_index, feed_first, feed_final}, held, dut.u_control.held_tag.frame_end);
    end
    for (int stage = 0; stage < 3; stage++) begin
      if (fold_tag[stage]) begin
        check_tag(ahead[stage], tag[stage], dut.u_control.tags[stage].frame_end);
      end
    end

    // Between folds nothing is in flight, and the last entry closed a fold.
    if (!fold_open) begin
      assert (tags_empty);
      assert (final_delay == 8'd0);
      assert (!feed_started || feed_final);
    end

    // While a fold runs, every primary symbol gets a paired tag, and a held pulse is older than
    // every paired tag in flight.
    if (fold_open) begin
      if (pair_tag[0]) begin
        assert (dut.u_control.symbol == successor(dut.u_control.tags[0].index));
      end
      if (pair_tag[1]) begin
        assert (dut.u_control.symbol == advance(dut.u_control.tags[1].index, 2'(pair_tag[0])));
      end
      if (pair_tag[2]) begin
        assert (dut.u_control.symbol == advance(dut.u_control.tags[2].index, 2'(pair_tag[0]) + 2'(pair_tag[1])));
      end
      if (dut.u_control.held) begin
        assert (dut.u_control.symbol == advance(dut.u_control.held_tag.index,
                                                2'(pair_tag[0]) + 2'(pair_tag[1]) + 2'(pair_tag[2])));
      end
    end

    // While a fold runs, the symbol counter holds the next entry's index. Frame 0 of the count
    // only fills the correlators, so the entries are frames 1 to F.
    if (fold_open) begin
      assert (dut.u_control.state == 2'd2);
      assert (!dut.pending_valid);
      assert (!waiting);
      assert (!starting);
      if (dut.u_control.frame <= 12'(dut.fold_count)) begin
        if (!youngest.valid || youngest.final_entry) begin
          assert (dut.u_control.frame == 12'd0 || (dut.u_control.frame == 12'd1 && dut.u_control.symbol == 12'd0));
          assert (tags_empty);
          assert (final_delay == 8'd0);
        end else begin
          assert (dut.u_control.frame != 12'd0);
          assert (dut.u_control.symbol == successor(youngest.index));
          if (dut.u_control.symbol != 12'd0) begin
            assert ((dut.u_control.frame == 12'd1) == youngest.first);
          end
        end
      end else begin
        assert (dut.u_control.frame == 12'(dut.fold_count) + 12'd1);
        assert (youngest.valid && youngest.final_entry);
        assert (!tags_empty || final_delay != 8'd0);

        // The next frame cannot end before the done pulse, since at most one symbol ends a cycle
        // and a held pulse waits for one more primary pulse at most.
        for (int stage = 0; stage < 3; stage++) begin
          if (fold_tag[stage]) begin
            assert (dut.u_control.symbol <= 12'(stage));
          end
        end
        if (fold_held) begin
          assert (dut.u_control.symbol <= 12'd4);
        end
        for (int stage = 0; stage < 8; stage++) begin
          if (final_delay[stage]) begin
            assert (dut.u_control.symbol <= 12'(stage + 5));
          end
        end
      end
    end
    if (final_delay != 8'd0) begin
      assert (fold_open);
      assert (tags_empty);
      assert (feed_started && feed_final);
      assert ((final_delay & (final_delay - 8'd1)) == 8'd0);
    end

    // A fold starts only from an acquire switch, which the state machine makes only between folds.
    // The switch's clear reaches stage D no later than the fold's first beat and empties the
    // pairing.
    if (dut.active_valid && (starting || waiting)) begin
      assert (dut.u_control.state == 2'd2);
      assert (!dut.pending_valid);
      if (!clear_on_way) begin
        assert (!dut.u_control.held);
      end
    end
    if (acquire_pending) begin
      assert (dut.u_control.state == 2'd1);
    end
    if (dut.u_control.state == 2'd1) begin
      assert (acquire_pending);
    end
    if (dut.u_control.state == 2'd2 && !fold_open) begin
      assert (dut.active_valid && (starting || waiting));
    end
    if (dut.u_picker.pair_load) begin
      assert (dut.u_control.state == 2'd0);
    end
    if (dut.u_picker.merge_valid) begin
      assert (dut.u_control.state == 2'd0);
    end
  end

`endif

`ifdef REACH
  // REACHABILITY
  // A frame has at least 1,024 symbols, and frame 0 of a fold only fills the correlators, so the
  // first SRAM entry of a fold lies beyond the depth of a cover run. The covers show the pairing
  // in frame 0 instead: the first entry, a held primary pulse, an abort and an entry after it.
  logic aborted;                 // a restart or reset has cut a fold short

  always_ff @(posedge clk) begin
    if ((!fold_rst_n || abort) && dut.u_control.fold_started) begin
      aborted <= 1'b1;
    end
  end

  always_comb begin
    cover (dut.u_control.entry && dut.u_control.entry_tag.index == 12'd0 && !dut.u_control.entry_tag.fold);
    cover (dut.u_control.entry && dut.u_control.entry_tag.index == 12'd1);
    cover (dut.u_control.held && dut.u_control.entry);
    cover (abort && dut.u_control.fold_started);
    cover (aborted && dut.u_control.entry && dut.u_control.entry_tag.index == 12'd1);
  end
`endif

endmodule
