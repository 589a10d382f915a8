// Done pulse of the marker fold against the final entry of its feed, on free inputs.
module sync_feed_done (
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
  input logic [7:0]  corr_b
);

  // FOLD
  // The fold SRAM macro is cut out, so its read data is free.
  logic        done;
  logic [7:0]  peak_a;
  logic [7:0]  peak_b;
  logic [11:0] offset_a;
  logic [11:0] offset_b;

  sync_marker_fold fold (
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
    .done             (done),
    .peak_a           (peak_a),
    .peak_b           (peak_b),
    .offset_a         (offset_a),
    .offset_b         (offset_b)
  );

  // FINAL ENTRY
  // The same delay line as the assumption of the feed proof.
  logic       feed_accept;
  logic [7:0] final_delay;

  assign feed_accept = sym_valid && rst_n && !abort;

  always_ff @(posedge clk) begin
    final_delay[0] <= feed_accept && sym_last_in_word && last_frame && frame_end;
    for (int stage = 1; stage < 8; stage++) begin
      final_delay[stage] <= final_delay[stage - 1] && rst_n && !abort;
    end
  end

  // The bad task checks the pulse one cycle early.
`ifdef EARLY_DONE
  always_comb begin
    assert (done == final_delay[6]);
  end
`else
  always_comb begin
    assert (done == final_delay[7]);
  end
`endif

endmodule
