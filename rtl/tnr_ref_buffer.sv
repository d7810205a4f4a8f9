// ============================================================================
// tnr_ref_buffer.sv : reference line buffer in three SRAMs
// ============================================================================

module tnr_ref_buffer #(
  parameter int READ_OFFSET = 3,
  parameter int FIFO_DEPTH  = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stripe_cancel,

  input  logic         line_start,
  input  logic [11:0]  line_number,
  input  logic         line_input,
  input  logic [11:0]  stripe_height,
  input  logic         beat_valid,
  input  logic [7:0]   beat_col,
  input  logic [19:0]  beat_ref,

  output logic         column_valid,
  output logic [7:0]   column_index,
  output logic [159:0] column_data
);

  localparam int ALIGN = READ_OFFSET + 5;

  // row modulo 12, which gives the SRAM (mod 3) and the slot (div 3)
  function automatic logic [3:0] slot_of(input logic [12:0] row);
    logic [4:0] digits;
    logic [1:0] residue;
    logic [5:0] combined;
    digits   = 5'(row[1:0]) + 5'(row[3:2]) + 5'(row[5:4]) + 5'(row[7:6]) + 5'(row[9:8]) + 5'(row[11:10])
             + 5'(row[12]);
    residue  = 2'(digits % 5'd3);
    combined = 6'd9 * 6'(row[1:0]) + 6'd4 * 6'(residue);
    return 4'(combined % 6'd12);
  endfunction

  // ==========================================================================
  // Line timing
  // ==========================================================================

  logic        cancel_delayed;
  logic        clear;
  logic        line_begin;
  logic        line_capture;
  logic [7:0]  line_time;
  logic [1:0]  phase;
  logic [1:0]  phase_now;
  logic [12:0] line_full;
  logic [3:0]  line_slot;
  logic        window_line;
  logic        search_line;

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
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_capture <= 1'b0;
    end else begin
      line_capture <= line_start;
    end
  end

  always_ff @(posedge clk) begin
    if (line_capture) begin
      line_full <= {!line_input && (line_number < stripe_height), line_number};
      line_slot <= slot_of({!line_input && (line_number < stripe_height), line_number});
    end
  end

  assign window_line = line_full >= 13'd5;

  assign search_line = window_line && (line_full[1:0] == 2'b01);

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
  logic [73:0] push_entry;

  assign pack_position_now = (beat_col == 8'd0) ? 2'd0 : pack_position;
  assign pack_word_now     = (beat_col == 8'd0) ? 6'd0 : pack_word;
  assign push              = beat_valid && (pack_position_now == 2'd2);

  // entry: slot, row tag, word, three pixels
  assign push_entry = {line_slot, line_full[3:0], pack_word_now, beat_ref, pack_second, pack_first};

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
      pack_first <= beat_ref;
    end
    if (beat_valid && (pack_position_now == 2'd1)) begin
      pack_second <= beat_ref;
    end
  end

  // ==========================================================================
  // Write FIFO
  // ==========================================================================

  // The read pointer is one-hot in four copies, each selecting a quarter of
  // the entry, to keep its loads low.
  localparam int HEAD_COPIES = 4;

  logic [FIFO_DEPTH-1:0][73:0]            fifo;
  logic [HEAD_COPIES-1:0][FIFO_DEPTH-1:0] fifo_head;
  logic [2:0]                             fifo_tail;
  logic [2:0]                             fifo_count;
  logic [73:0]                            head_entry;
  logic [1:0]                             head_sram;
  logic [1:0]                             head_base;
  logic                                   pop;
  logic [2:0]                             late_reads;

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      for (int b = 0; b < 74; b++) begin
        head_entry[b] = head_entry[b] | (fifo[i][b] & fifo_head[b / 19][i]);
      end
    end
  end

  assign head_sram = 2'(head_entry[73:70] % 4'd3);
  assign head_base = 2'(head_entry[73:70] / 4'd3);

  // Writes take phase 2 and never meet a read of the same SRAM there.
  assign pop = (fifo_count != 3'd0) && (phase_now == 2'd2) && !late_reads[head_sram];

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
      fifo_tail  <= 3'd0;
      fifo_count <= 3'd0;
    end else begin
      if (push) begin
        fifo_tail <= (fifo_tail == 3'(FIFO_DEPTH - 1)) ? 3'd0 : fifo_tail + 3'd1;
      end
      if (push && !pop) begin
        fifo_count <= fifo_count + 3'd1;
      end else if (pop && !push) begin
        fifo_count <= fifo_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[fifo_tail] <= push_entry;
    end
  end

  // ==========================================================================
  // Read plan of a line
  // ==========================================================================

  // Window row k is stripe row n-7+k. Rows k = 0..2 are read at phase 0,
  // 3..5 at phase 1 and 6 at phase 2. A blend line reads rows 0..4 only,
  // and rows outside the stripe are not read.
  logic [6:0]      plan_enable;
  logic [6:0][1:0] plan_sram;
  logic [6:0][1:0] plan_base;
  logic [6:0][3:0] plan_tag;

  logic [6:0][3:0]  plan_slot;
  logic [6:0][12:0] plan_row;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      plan_slot[k]   = 4'((5'(line_slot) + 5'd5 + 5'(k)) % 5'd12);
      plan_row[k]    = line_full + 13'(k);
      plan_enable[k] = window_line && (search_line || k <= 4) && (plan_row[k] >= 13'd7)
                       && (plan_row[k] <= 13'(stripe_height) + 13'd6);
      plan_sram[k]   = 2'(plan_slot[k] % 4'd3);
      plan_base[k]   = 2'(plan_slot[k] / 4'd3);
      plan_tag[k]    = line_full[3:0] + 4'd9 + 4'(k);
    end
  end

  // ==========================================================================
  // Reads
  // ==========================================================================

  logic            read_active;
  logic [1:0]      read_step;
  logic [5:0]      read_word;
  logic [6:0]      read_enable;
  logic [6:0][1:0] read_sram;
  logic [6:0][1:0] read_base;
  logic [6:0][3:0] read_tag;

  always_ff @(posedge clk) begin
    if (clear) begin
      read_active <= 1'b0;
      read_step   <= 2'd0;
      read_word   <= 6'd0;
    end else if (line_time == 8'(READ_OFFSET - 1) && window_line) begin
      read_active <= 1'b1;
      read_step   <= 2'd0;
      read_word   <= 6'd0;
    end else if (read_active) begin
      read_step <= (read_step == 2'd2) ? 2'd0 : read_step + 2'd1;
      if (read_step == 2'd2) begin
        read_word <= read_word + 6'd1;
      end
      if (read_step == 2'd2 && read_word == 6'd63) begin
        read_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_time == 8'(READ_OFFSET - 1) && window_line) begin
      read_enable <= plan_enable;
      read_sram   <= plan_sram;
      read_base   <= plan_base;
      read_tag    <= plan_tag;
    end
  end

  logic [2:0]       sram_reads;
  logic [2:0]       writes;
  logic [2:0]       sram_enable;
  logic [2:0][7:0]  sram_address;
  logic [63:0]      write_data;
  logic [2:0][63:0] sram_data;

  assign write_data = {head_entry[69:66], head_entry[59:0]};

  always_comb begin
    late_reads = 3'b000;
    if (read_active && read_enable[6] && (read_step == 2'd2)) begin
      late_reads[read_sram[6]] = 1'b1;
    end
  end

  always_comb begin
    sram_reads   = 3'b000;
    sram_address = '0;
    for (int k = 0; k < 7; k++) begin
      if (read_active && read_enable[k] && (read_step == 2'(k / 3))) begin
        sram_reads[read_sram[k]]   = 1'b1;
        sram_address[read_sram[k]] = {read_base[k], read_word};
      end
    end
    for (int s = 0; s < 3; s++) begin
      writes[s] = pop && (head_sram == 2'(s));
      if (writes[s]) begin
        sram_address[s] = {head_base, head_entry[65:60]};
      end
      sram_enable[s] = sram_reads[s] || writes[s];
    end
  end

  tnr_sram_256x64 u_ref0 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (writes[0]),
    .address    (sram_address[0]),
    .write_data (write_data),
    .read_data  (sram_data[0])
  );

  tnr_sram_256x64 u_ref1 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (writes[1]),
    .address    (sram_address[1]),
    .write_data (write_data),
    .read_data  (sram_data[1])
  );

  tnr_sram_256x64 u_ref2 (
    .clk        (clk),
    .enable     (sram_enable[2]),
    .write      (writes[2]),
    .address    (sram_address[2]),
    .write_data (write_data),
    .read_data  (sram_data[2])
  );

  // ==========================================================================
  // Capture and unpacking
  // ==========================================================================

  // A word is taken in the cycle after its read, from the SRAM that held its
  // row, and sent out one pixel a cycle. The take and emit strobes are kept
  // in one copy per row and pixel, so that each drives twenty bits.
  logic [6:0][2:0][2:0]  take;
  logic [6:0][2:0]       emit;
  logic [6:0][2:0][19:0] word_data;
  logic [6:0][19:0]      pixel;

  for (genvar k = 0; k < 7; k++) begin : g_strobe
    for (genvar p = 0; p < 3; p++) begin : g_pixel
      (* keep *) always_ff @(posedge clk) begin
        if (!rst_n) begin
          take[k][p] <= 3'b000;
          emit[k][p] <= 1'b0;
        end else begin
          for (int s = 0; s < 3; s++) begin
            take[k][p][s] <= read_active && (read_step == 2'(k / 3)) && (read_sram[k] == 2'(s));
          end
          emit[k][p] <= (p == 0) ? |take[k][0] : emit[k][p - 1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 7; k++) begin
      for (int p = 0; p < 3; p++) begin
        if (take[k][p][0]) begin
          word_data[k][p] <= sram_data[0][20*p +: 20];
        end else if (take[k][p][1]) begin
          word_data[k][p] <= sram_data[1][20*p +: 20];
        end else if (take[k][p][2]) begin
          word_data[k][p] <= sram_data[2][20*p +: 20];
        end
      end
      if (emit[k][0]) begin
        pixel[k] <= word_data[k][0];
      end else if (emit[k][1]) begin
        pixel[k] <= word_data[k][1];
      end else if (emit[k][2]) begin
        pixel[k] <= word_data[k][2];
      end
    end
  end

  // ==========================================================================
  // Alignment
  // ==========================================================================

  // Rows read at phase 0 wait two cycles and rows read at phase 1 one cycle.
  // Row 7 is the reference input itself, delayed to the same column time.
  logic [2:0][1:0][19:0]  early_delay;
  logic [2:0][19:0]       middle_delay;
  logic [ALIGN-1:0][19:0] input_delay;
  logic [7:0][19:0]       aligned;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      early_delay[k][0] <= pixel[k];
      early_delay[k][1] <= early_delay[k][0];
      middle_delay[k]   <= pixel[k + 3];
    end
    input_delay[0] <= beat_ref;
    for (int i = 1; i < ALIGN; i++) begin
      input_delay[i] <= input_delay[i-1];
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      aligned[k]     = early_delay[k][1];
      aligned[k + 3] = middle_delay[k];
    end
    aligned[6] = pixel[6];
    aligned[7] = input_delay[ALIGN-1];
  end

  // ==========================================================================
  // Row clamp and column stream
  // ==========================================================================

  // A window row above the stripe takes the first row of the stripe and one
  // below it the last. Both are among the rows read for the line.
  logic [7:0]      stream_low;
  logic [7:0]      stream_high;
  logic            stream_low_first;
  logic [1:0][3:0] stream_high_row;
  logic        stream_active;
  logic [7:0]  stream_column;
  logic [7:0]  plan_low;
  logic [7:0]  plan_high;
  logic [12:0] last_distance;
  logic [1:0]  plan_high_row;
  logic [19:0] low_data;
  logic [19:0] high_data;

  // last_distance is the window row of the last stripe row, H-1-(n-7)
  assign last_distance = 13'(stripe_height) + 13'd6 - line_full;
  assign plan_high_row = (last_distance >= 13'd5) ? 2'd3 : 2'(last_distance - 13'd2);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      plan_low[k]  = (line_full + 13'(k)) < 13'd7;
      plan_high[k] = 13'(k) > last_distance;
    end
  end

  always_ff @(posedge clk) begin
    if (line_time == 8'(ALIGN - 1) && window_line) begin
      stream_low       <= plan_low;
      stream_high      <= plan_high;
      stream_low_first <= line_full == 13'd6;
    end
  end

  // one-hot source of the rows below the stripe, in two copies
  for (genvar c = 0; c < 2; c++) begin : g_high
    (* keep *) always_ff @(posedge clk) begin
      if (line_time == 8'(ALIGN - 1) && window_line) begin
        stream_high_row[c] <= 4'b0001 << plan_high_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      stream_active <= 1'b0;
      stream_column <= 8'd0;
    end else if (line_time == 8'(ALIGN - 1) && window_line) begin
      stream_active <= 1'b1;
      stream_column <= 8'd0;
    end else if (stream_active) begin
      stream_column <= stream_column + 8'd1;
      if (stream_column == 8'd191) begin
        stream_active <= 1'b0;
      end
    end
  end

  assign low_data  = stream_low_first ? aligned[1] : aligned[2];
  always_comb begin
    high_data = '0;
    for (int i = 0; i < 4; i++) begin
      for (int b = 0; b < 20; b++) begin
        high_data[b] = high_data[b] | (aligned[2 + i][b] & stream_high_row[b / 10][i]);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (stream_low[k]) begin
        column_data[20*k +: 20] = low_data;
      end else if (stream_high[k]) begin
        column_data[20*k +: 20] = high_data;
      end else begin
        column_data[20*k +: 20] = aligned[k];
      end
    end
  end

  assign column_valid = stream_active;
  assign column_index = stream_column;

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [2:0]      expect_valid;
  logic [2:0][3:0] expect_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_valid <= 3'b000;
    end else begin
      expect_valid <= sram_reads;
    end
    for (int k = 0; k < 7; k++) begin
      if (read_active && read_enable[k] && (read_step == 2'(k / 3))) begin
        expect_tag[read_sram[k]] <= read_tag[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < 3; s++) begin
        assert (!(sram_reads[s] && writes[s]))
          else $error("tnr_ref_buffer: read and write of SRAM %0d in one cycle", s);
        assert (!expect_valid[s] || (sram_data[s][63:60] == expect_tag[s]))
          else $error("tnr_ref_buffer: SRAM %0d returned row tag %0d, expected %0d",
                      s, sram_data[s][63:60], expect_tag[s]);
      end
      for (int k = 0; k < 7; k++) begin
        for (int m = k + 1; m < 7; m++) begin
          assert (!(read_active && read_enable[k] && read_enable[m] && (read_step == 2'(k / 3))
                    && (m / 3 == k / 3) && (read_sram[k] == read_sram[m])))
            else $error("tnr_ref_buffer: rows %0d and %0d read from one SRAM in one cycle", k, m);
        end
      end
      assert (!(push && !pop && (fifo_count == 3'(FIFO_DEPTH))))
        else $error("tnr_ref_buffer: write FIFO overflow");
      assert (!read_active || read_step != 2'd0 || phase_now == 2'd0)
        else $error("tnr_ref_buffer: read off its phase");
    end
  end

endmodule
