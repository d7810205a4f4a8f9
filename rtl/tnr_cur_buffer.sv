// ============================================================================
// tnr_cur_buffer.sv : current stripe line buffer in two SRAMs
// ============================================================================

module tnr_cur_buffer #(
  parameter int SEARCH_READ = 12,
  parameter int BLEND_READ  = 35,
  parameter int FIFO_DEPTH  = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stripe_cancel,

  input  logic        line_start,
  input  logic [11:0] line_number,
  input  logic        line_input,
  input  logic [11:0] stripe_height,
  input  logic        beat_valid,
  input  logic [7:0]  beat_col,
  input  logic [19:0] beat_cur,

  output logic [79:0] search_current,
  output logic [19:0] blend_current
);

  // ==========================================================================
  // Line timing
  // ==========================================================================

  logic        cancel_delayed;
  logic        clear;
  logic        line_begin;
  logic [7:0]  line_time;
  logic [1:0]  phase;
  logic [1:0]  phase_now;
  logic [11:0] line_row;
  logic        line_wrapped;
  logic        search_line;
  logic        blend_line;

  // The buffers act on a cancel one cycle late, from a local copy, which
  // is safe because the next stripe's first beat comes later still.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_delayed <= 1'b0;
    end else begin
      cancel_delayed <= stripe_cancel;
    end
  end

  assign clear = !rst_n || cancel_delayed;

  // Line values are taken one cycle after the start, from a local copy of
  // the start pulse, so that the pulse itself has few loads.
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_begin <= 1'b0;
    end else begin
      line_begin <= line_start;
    end
  end

  // A cancel takes priority over a line start that it meets, as in the window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_time <= '1;
    end else if (cancel_delayed) begin
      line_time <= '1;
    end else if (line_begin) begin
      line_time <= 8'd2;
    end else if (line_time != '1) begin
      line_time <= line_time + 8'd1;
    end
  end

  // Line starts lie on the three-cycle grid, so the phase is 1 a cycle later.
  assign phase_now = line_begin ? 2'd1 : phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= (phase_now == 2'd2) ? 2'd0 : phase_now + 2'd1;
    end
  end

  // The last flush line of the tallest stripe (n = 4096) arrives as line 0.
  always_ff @(posedge clk) begin
    if (line_begin) begin
      line_row     <= line_number;
      line_wrapped <= !line_input && (line_number < stripe_height);
    end
  end

  assign blend_line  = (line_row >= 12'd5) || line_wrapped;
  assign search_line = blend_line && (line_row[1:0] == 2'b01);

  // ==========================================================================
  // Packing
  // ==========================================================================

  logic [1:0]  pack_position;
  logic [1:0]  pack_position_now;
  logic [5:0]  pack_word;
  logic [5:0]  pack_word_now;
  logic [19:0] pack_first;
  logic [19:0] pack_second;
  logic        push;
  logic [69:0] push_entry;

  assign pack_position_now = (beat_col == 8'd0) ? 2'd0 : pack_position;
  assign pack_word_now     = (beat_col == 8'd0) ? 6'd0 : pack_word;
  assign push              = beat_valid && (pack_position_now == 2'd2);

  // entry: row tag, word, three pixels
  assign push_entry = {line_row[3:0], pack_word_now, beat_cur, pack_second, pack_first};

  // Every line restarts the packing at column 0, so a cancel needs no reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_position <= 2'd0;
      pack_word     <= 6'd0;
    end else if (beat_valid) begin
      pack_position <= (pack_position_now == 2'd2) ? 2'd0 : pack_position_now + 2'd1;
      pack_word     <= (pack_position_now == 2'd2) ? pack_word_now + 6'd1 : pack_word_now;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && (pack_position_now == 2'd0)) begin
      pack_first <= beat_cur;
    end
    if (beat_valid && (pack_position_now == 2'd1)) begin
      pack_second <= beat_cur;
    end
  end

  // ==========================================================================
  // Write FIFO
  // ==========================================================================

  // The read pointer is one-hot in four copies, each selecting a quarter of
  // the entry, to keep its loads low.
  localparam int HEAD_COPIES = 4;

  logic [FIFO_DEPTH-1:0][69:0]            fifo;
  logic [HEAD_COPIES-1:0][FIFO_DEPTH-1:0] fifo_head;
  logic [4:0]                             fifo_tail;
  logic [4:0]                             fifo_count;
  logic [69:0]                            head_entry;
  logic                                   head_sram;
  logic                                   pop;
  logic [1:0]                             blend_reads;

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      for (int b = 0; b < 70; b++) begin
        head_entry[b] = head_entry[b] | (fifo[i][b] & fifo_head[b / 18][i]);
      end
    end
  end

  assign head_sram = head_entry[66];

  // Writes take phase 2 and yield to a blend read of the same SRAM.
  assign pop = (fifo_count != 5'd0) && (phase_now == 2'd2) && !blend_reads[head_sram];

  for (genvar c = 0; c < HEAD_COPIES; c++) begin : g_head
    (* keep *) always_ff @(posedge clk) begin
      if (clear) begin
        fifo_head[c] <= FIFO_DEPTH'(1);
      end else if (pop) begin
        fifo_head[c] <= {fifo_head[c][FIFO_DEPTH-2:0], fifo_head[c][FIFO_DEPTH-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      fifo_tail  <= 5'd0;
      fifo_count <= 5'd0;
    end else begin
      if (push) begin
        fifo_tail <= (fifo_tail == 5'(FIFO_DEPTH - 1)) ? 5'd0 : fifo_tail + 5'd1;
      end
      if (push && !pop) begin
        fifo_count <= fifo_count + 5'd1;
      end else if (pop && !push) begin
        fifo_count <= fifo_count - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[fifo_tail] <= push_entry;
    end
  end

  // ==========================================================================
  // Search reads
  // ==========================================================================

  // Rows 4B and 4B+1 are read at phase 0, rows 4B+2 and 4B+3 at phase 1.
  logic       search_active;
  logic [1:0] search_step;
  logic [5:0] search_word;
  logic [3:0] search_row;

  always_ff @(posedge clk) begin
    if (clear) begin
      search_active <= 1'b0;
      search_step   <= 2'd0;
      search_word   <= 6'd0;
    end else if (line_time == 8'(SEARCH_READ - 1) && search_line) begin
      search_active <= 1'b1;
      search_step   <= 2'd0;
      search_word   <= 6'd0;
    end else if (search_active) begin
      search_step <= (search_step == 2'd2) ? 2'd0 : search_step + 2'd1;
      if (search_step == 2'd2) begin
        search_word <= search_word + 6'd1;
      end
      if (search_step == 2'd2 && search_word == 6'd63) begin
        search_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_time == 8'(SEARCH_READ - 1) && search_line) begin
      search_row <= line_row[3:0] - 4'd5;
    end
  end

  // ==========================================================================
  // Blend reads
  // ==========================================================================

  logic       blend_active;
  logic [1:0] blend_step;
  logic [5:0] blend_word;
  logic [3:0] blend_row;

  always_ff @(posedge clk) begin
    if (clear) begin
      blend_active <= 1'b0;
      blend_step   <= 2'd0;
      blend_word   <= 6'd0;
    end else if (line_time == 8'(BLEND_READ - 1) && blend_line) begin
      blend_active <= 1'b1;
      blend_step   <= 2'd0;
      blend_word   <= 6'd0;
    end else if (blend_active) begin
      blend_step <= (blend_step == 2'd2) ? 2'd0 : blend_step + 2'd1;
      if (blend_step == 2'd2) begin
        blend_word <= blend_word + 6'd1;
      end
      if (blend_step == 2'd2 && blend_word == 6'd63) begin
        blend_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_time == 8'(BLEND_READ - 1) && blend_line) begin
      blend_row <= line_row[3:0] - 4'd5;
    end
  end

  // ==========================================================================
  // SRAM ports
  // ==========================================================================

  logic [1:0]       search_reads;
  logic [1:0]       writes;
  logic [1:0]       sram_enable;
  logic [1:0][7:0]  sram_address;
  logic [63:0]      write_data;
  logic [1:0][63:0] sram_data;
  logic [1:0][3:0]  search_tag;

  assign write_data = {head_entry[69:66], head_entry[59:0]};

  // row 4B+j of a search read at step j div 2
  for (genvar s = 0; s < 2; s++) begin : g_port
    assign search_reads[s] = search_active && (search_step != 2'd2);
    assign blend_reads[s]  = blend_active && (blend_step == 2'd0) && (blend_row[0] == 1'(s));
    assign writes[s]       = pop && (head_sram == 1'(s));
    assign sram_enable[s]  = search_reads[s] || blend_reads[s] || writes[s];
    assign search_tag[s]   = search_row + {2'd0, search_step[0], 1'(s)};

    always_comb begin
      if (writes[s]) begin
        sram_address[s] = {head_entry[68:67], head_entry[65:60]};
      end else if (blend_reads[s]) begin
        sram_address[s] = {blend_row[2:1], blend_word};
      end else begin
        sram_address[s] = {search_row[2], search_step[0], search_word};
      end
    end
  end

  tnr_sram_256x64 u_cur0 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (writes[0]),
    .address    (sram_address[0]),
    .write_data (write_data),
    .read_data  (sram_data[0])
  );

  tnr_sram_256x64 u_cur1 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (writes[1]),
    .address    (sram_address[1]),
    .write_data (write_data),
    .read_data  (sram_data[1])
  );

  // ==========================================================================
  // Search unpacking
  // ==========================================================================

  // Each word is captured in the cycle after its read and sent out one pixel
  // a cycle. Rows read at phase 0 wait one more cycle to line up with phase 1.
  // Capture and emit strobes are kept in one copy per row and pixel, so that
  // each drives twenty bits.
  logic [3:0][2:0]        search_capture;
  logic [3:0][2:0]        search_emit;
  logic [3:0][2:0][19:0]  search_word_data;
  logic [3:0][19:0]       search_pixel;
  logic [1:0][19:0]       search_early_delay;

  for (genvar j = 0; j < 4; j++) begin : g_search_strobe
    for (genvar p = 0; p < 3; p++) begin : g_pixel
      (* keep *) always_ff @(posedge clk) begin
        if (!rst_n) begin
          search_capture[j][p] <= 1'b0;
          search_emit[j][p]    <= 1'b0;
        end else begin
          search_capture[j][p] <= search_active && (search_step == 2'(j / 2));
          search_emit[j][p]    <= (p == 0) ? search_capture[j][0] : search_emit[j][p - 1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      for (int p = 0; p < 3; p++) begin
        if (search_capture[j][p]) begin
          search_word_data[j][p] <= sram_data[j % 2][20*p +: 20];
        end
      end
      if (search_emit[j][0]) begin
        search_pixel[j] <= search_word_data[j][0];
      end else if (search_emit[j][1]) begin
        search_pixel[j] <= search_word_data[j][1];
      end else if (search_emit[j][2]) begin
        search_pixel[j] <= search_word_data[j][2];
      end
    end
    for (int j = 0; j < 2; j++) begin
      search_early_delay[j] <= search_pixel[j];
    end
  end

  assign search_current = {search_pixel[3], search_pixel[2], search_early_delay[1], search_early_delay[0]};

  // ==========================================================================
  // Blend unpacking
  // ==========================================================================

  logic [2:0][1:0]  blend_take;
  logic [2:0]       blend_emit;
  logic [2:0][19:0] blend_word_data;

  for (genvar p = 0; p < 3; p++) begin : g_blend_strobe
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        blend_take[p] <= 2'b00;
      end else begin
        blend_take[p] <= blend_reads;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blend_emit <= 3'd0;
    end else begin
      blend_emit <= {blend_emit[1:0], |blend_take[0]};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      if (blend_take[p][0]) begin
        blend_word_data[p] <= sram_data[0][20*p +: 20];
      end else if (blend_take[p][1]) begin
        blend_word_data[p] <= sram_data[1][20*p +: 20];
      end
    end
    if (blend_emit[0]) begin
      blend_current <= blend_word_data[0];
    end else if (blend_emit[1]) begin
      blend_current <= blend_word_data[1];
    end else if (blend_emit[2]) begin
      blend_current <= blend_word_data[2];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [1:0]      expect_valid;
  logic [1:0][3:0] expect_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_valid <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        expect_valid[s] <= (search_reads[s] || blend_reads[s]) && !writes[s];
        expect_tag[s]   <= blend_reads[s] ? blend_row : search_tag[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < 2; s++) begin
        assert (32'(search_reads[s]) + 32'(blend_reads[s]) + 32'(writes[s]) <= 1)
          else $error("tnr_cur_buffer: two accesses to SRAM %0d in one cycle", s);
        assert (!expect_valid[s] || (sram_data[s][63:60] == expect_tag[s]))
          else $error("tnr_cur_buffer: SRAM %0d returned row tag %0d, expected %0d",
                      s, sram_data[s][63:60], expect_tag[s]);
      end
      assert (!(push && !pop && (fifo_count == 5'(FIFO_DEPTH))))
        else $error("tnr_cur_buffer: write FIFO overflow");
      assert (!search_active || search_step != 2'd0 || phase_now == 2'd0)
        else $error("tnr_cur_buffer: search read off its phase");
      assert (!blend_active || blend_step != 2'd0 || phase_now == 2'd2)
        else $error("tnr_cur_buffer: blend read off its phase");
    end
  end

endmodule
