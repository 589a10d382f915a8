// Fold of both candidates' marker correlations per symbol offset in the fold SRAM.
module sync_marker_fold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        abort,
  input  logic [2:0]  shift,
  input  logic        sym_valid,
  input  logic [11:0] sym_index,
  input  logic        sym_last_in_word,
  input  logic        first_frame,
  input  logic        last_frame,
  input  logic        frame_end,
  input  logic [7:0]  corr_a,
  input  logic [7:0]  corr_b,
  output logic        done,
  output logic [7:0]  peak_a,
  output logic [7:0]  peak_b,
  output logic [11:0] offset_a,
  output logic [11:0] offset_b
);

  function automatic logic [7:0] saturating_add(input logic [7:0] left, input logic [7:0] right);
    logic [8:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    return sum[8] ? 8'hFF : sum[7:0];
  endfunction

  // INPUT STAGE
  logic        input_valid;
  logic [11:0] input_index;
  logic        input_close;
  logic        input_first;
  logic        input_last;
  logic        input_final;
  logic [7:0]  input_corr_a;
  logic [7:0]  input_corr_b;
  logic [2:0]  input_shift;
  logic        input_clk;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (sym_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= sym_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    input_index <= sym_index;
    input_close <= sym_last_in_word;
    input_first <= first_frame;
    input_last <= last_frame;
    input_final <= last_frame && frame_end;
    input_corr_a <= corr_a;
    input_corr_b <= corr_b;
    input_shift <= shift;
  end

  // WORD BUFFERS
  // A word that closes on its lane 0 keeps the current buffer, because its only
  // value travels with the close. This frees the other buffer in time when a
  // one-symbol word at the frame end follows a full word.
  logic [15:0]  shifted;
  logic         close;
  logic         fill_buffer;
  logic [255:0] buffer_word [2];

  assign shifted = {input_corr_b >> input_shift, input_corr_a >> input_shift};
  assign close = input_valid && input_close;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      fill_buffer <= 1'b0;
    end else if (close && input_index[3:0] != 4'd0) begin
      fill_buffer <= !fill_buffer;
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
      logic        lane_clk;
      logic [15:0] lane_value;

      clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (input_valid && fill_buffer == 1'(buffer) && input_index[3:0] == 4'(lane)),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane_value <= shifted;
      end

      assign buffer_word[buffer][16 * lane +: 16] = lane_value;
    end
  end

  // CLOSE PIPELINE
  logic        close_valid [1:3];
  logic [7:0]  close_word [1:3];
  logic [3:0]  close_lane;
  logic [15:0] close_value [1:2];
  logic        close_buffer;
  logic        close_first [1:2];
  logic        close_last [1:3];
  logic        close_final [1:3];

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      close_valid[1] <= 1'b0;
      close_valid[2] <= 1'b0;
      close_valid[3] <= 1'b0;
    end else begin
      close_valid[1] <= close;
      close_valid[2] <= close_valid[1];
      close_valid[3] <= close_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    close_word[1] <= input_index[11:4];
    close_lane <= input_index[3:0];
    close_value[1] <= shifted;
    close_buffer <= fill_buffer;
    close_first[1] <= input_first;
    close_last[1] <= input_last;
    close_final[1] <= input_final;
    close_word[2] <= close_word[1];
    close_value[2] <= close_value[1];
    close_first[2] <= close_first[1];
    close_last[2] <= close_last[1];
    close_final[2] <= close_final[1];
    close_word[3] <= close_word[2];
    close_last[3] <= close_last[2];
    close_final[3] <= close_final[2];
  end

  // FRESH VALUES
  // Lanes below the closing lane come from the buffer, the closing lane from the
  // close pipeline, and lanes past it are written as 0. The lane selects are
  // decoded one stage early, once per lane, to keep the fan-out of each at 16.
  logic [15:0]  select_buffer0;
  logic [15:0]  select_buffer1;
  logic [15:0]  select_close;
  logic         fresh_clk;
  logic [255:0] fresh_word;
  logic [15:0]  fresh_add;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 16; lane++) begin
      select_buffer0[lane] <= 4'(lane) < close_lane && !close_buffer;
      select_buffer1[lane] <= 4'(lane) < close_lane && close_buffer;
      select_close[lane] <= 4'(lane) == close_lane;
    end
  end

  clock_gate u_fresh_gate (
    .clk         (clk),
    .enable      (close_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (fresh_clk)
  );

  always_ff @(posedge fresh_clk) begin
    for (int lane = 0; lane < 16; lane++) begin
      fresh_word[16 * lane +: 16] <= ({16{select_buffer0[lane]}} & buffer_word[0][16 * lane +: 16])
                                   | ({16{select_buffer1[lane]}} & buffer_word[1][16 * lane +: 16])
                                   | ({16{select_close[lane]}} & close_value[2]);
      fresh_add[lane] <= !close_first[2] && (select_buffer0[lane] || select_buffer1[lane] || select_close[lane]);
    end
  end

  // SRAM PORT
  // For a word that closes with the sym_valid of cycle t, the port registers
  // hold its read in cycle t + 2 and its write in cycle t + 5. The two meet only
  // when a short word closes three cycles after a full one. The read then goes
  // first and the write follows a cycle later from the held write register.
  logic         read_request;
  logic         write_request;
  logic         write_pending;
  logic         port_enable;
  logic         port_write;
  logic [7:0]   port_address;
  logic [255:0] port_data;
  logic [255:0] read_data;
  logic [7:0]   write_word_address;

  assign read_request = close && !input_first;
  assign write_request = close_valid[3];

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      port_enable <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      port_enable <= read_request || write_request || write_pending;
      write_pending <= read_request && write_request;
    end
  end

  always_ff @(posedge clk) begin
    port_write <= !read_request;
    if (read_request) begin
      port_address <= input_index[11:4];
    end else if (write_pending) begin
      port_address <= write_word_address;
    end else begin
      port_address <= close_word[3];
    end
  end

  sram_256x256 u_sram (
    .clk        (clk),
    .enable     (port_enable),
    .write      (port_write),
    .address    (port_address),
    .write_data (port_data),
    .read_data  (read_data)
  );

  // READ REGISTER
  logic         read_done;
  logic         read_clk;
  logic [255:0] read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= port_enable && !port_write;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= read_data;
  end

  // ADD AND SATURATE
  // Frame 0 and the lanes past the closing lane take the fresh value alone. The
  // select comes after the adders to keep its fan-out off the add path.
  logic [255:0] write_word;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic [7:0] sum_a;
      logic [7:0] sum_b;
      sum_a = saturating_add(read_word[16 * lane +: 8], fresh_word[16 * lane +: 8]);
      sum_b = saturating_add(read_word[16 * lane + 8 +: 8], fresh_word[16 * lane + 8 +: 8]);
      write_word[16 * lane +: 16] = fresh_add[lane] ? {sum_b, sum_a} : fresh_word[16 * lane +: 16];
    end
  end

  // WRITE REGISTER
  logic write_clk;
  logic peak_sample;
  logic final_sample;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_request),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    port_data <= write_word;
  end

  always_ff @(posedge clk) begin
    write_word_address <= close_word[3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      peak_sample <= 1'b0;
      final_sample <= 1'b0;
    end else begin
      peak_sample <= write_request && close_last[3];
      final_sample <= write_request && close_final[3];
    end
  end

  // PEAK SEARCH
  logic [127:0] sums_a;
  logic [127:0] sums_b;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      sums_a[8 * lane +: 8] = port_data[16 * lane +: 8];
      sums_b[8 * lane +: 8] = port_data[16 * lane + 8 +: 8];
    end
  end

  sync_fold_peak u_peak_a (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .abort        (abort),
    .sample_valid (peak_sample),
    .sample_word  (write_word_address),
    .sample_sums  (sums_a),
    .peak         (peak_a),
    .offset       (offset_a)
  );

  sync_fold_peak u_peak_b (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .abort        (abort),
    .sample_valid (peak_sample),
    .sample_word  (write_word_address),
    .sample_sums  (sums_b),
    .peak         (peak_b),
    .offset       (offset_b)
  );

  // DONE
  // Done rises in the first cycle in which the peak registers include the last
  // word.
  logic [1:0] final_delay;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      final_delay <= '0;
      done <= 1'b0;
    end else begin
      final_delay <= {final_delay[0], final_sample};
      done <= final_delay[1];
    end
  end

endmodule
