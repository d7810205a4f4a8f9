// ============================================================================
// tnr_window.sv : reference window, search view and blend taps
// ============================================================================

module tnr_window #(
  parameter int SEARCH_RANGE  = 6,
  parameter int WINDOW_OFFSET = 9,
  parameter int SEARCH_OFFSET = 16,
  parameter int TAP_OFFSET    = 28,
  localparam int P            = 2 * SEARCH_RANGE + 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              stripe_cancel,

  input  logic              line_start,
  input  logic [11:0]       line_number,
  input  logic              line_input,
  input  logic [11:0]       stripe_height,
  input  logic              stripe_tuser,
  input  logic [1:0]        line_delay,

  input  logic              column_valid,
  input  logic [7:0]        column_index,
  input  logic [159:0]      column_data,

  output logic              srch_valid,
  output logic              srch_block_last,
  output logic [5:0]        srch_block,
  output logic [8*P*10-1:0] srch_ref,
  output logic              search_busy,

  output logic              store_read,
  output logic              store_latest,
  output logic [5:0]        store_block,
  input  logic signed [4:0] store_dx,
  input  logic signed [2:0] store_dy,
  input  logic              store_flag,

  output logic              check_valid,
  output logic              check_first,
  output logic              check_last,
  output logic [5:0]        check_block,
  output logic [39:0]       check_vector,
  output logic [39:0]       check_zero,
  input  logic              flag_valid,
  input  logic              flag_value,

  output logic              bl_valid,
  output logic              bl_tuser,
  output logic [7:0]        bl_col,
  output logic [19:0]       bl_ref,
  output logic [1:0]        bl_delay,
  output logic              bl_cancel
);

  localparam int R             = SEARCH_RANGE;
  localparam int CHROMA_RANGE  = 2 * (R / 2);
  localparam int CHROMA_TAPS   = CHROMA_RANGE + 1;
  localparam int SEARCH_BASE   = SEARCH_OFFSET - WINDOW_OFFSET;
  localparam int TAP_BASE      = TAP_OFFSET + 2 - WINDOW_OFFSET;
  localparam int LENGTH        = TAP_BASE + R + 1;
  localparam int LUMA_SELECT   = P + 2;
  localparam int CHROMA_SELECT = CHROMA_TAPS + 4;
  localparam int BUSY_CYCLES   = 204;
  localparam int HOLD          = 5;

  // ==========================================================================
  // Line timing
  // ==========================================================================

  logic        clear;
  logic        line_begin;
  logic [7:0]  line_time;
  logic [11:0] line_row;
  logic        line_wrapped;
  logic        window_line;
  logic        search_line;

  assign clear = !rst_n || stripe_cancel;

  // Line values are taken one cycle after the start, from a local copy of
  // the start pulse, so that the pulse itself has few loads.
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_begin <= 1'b0;
    end else begin
      line_begin <= line_start;
    end
  end

  // A line start that meets a cancel belongs to the cancelled stripe, so the
  // cancel takes priority and the line's taps and search never start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_time <= '1;
    end else if (stripe_cancel) begin
      line_time <= '1;
    end else if (line_begin) begin
      line_time <= 8'd2;
    end else if (line_time != '1) begin
      line_time <= line_time + 8'd1;
    end
  end

  // The last flush line of the tallest stripe (n = 4096) arrives as line 0.
  always_ff @(posedge clk) begin
    if (line_begin) begin
      line_row     <= line_number;
      line_wrapped <= !line_input && (line_number < stripe_height);
    end
  end

  assign window_line = (line_row >= 12'd5) || line_wrapped;
  assign search_line = window_line && (line_row[1:0] == 2'b01);

  // ==========================================================================
  // Window registers
  // ==========================================================================

  // Position p holds column t - WINDOW_OFFSET - p of the row's line. The
  // window keeps shifting across line boundaries, so positions past an edge
  // hold the neighbouring line and reads there take the edge registers.
  logic [7:0][LENGTH-1:0][9:0] luma;
  logic [7:0][LENGTH-1:0][9:0] chroma;
  logic [7:0][9:0]             edge_left_luma;
  logic [7:0][9:0]             edge_right_luma;
  logic [7:0][3:0][9:0]        edge_chroma;
  logic [7:0]                  shift_tail;
  logic                        shift_enable;

  assign shift_enable = column_valid || (shift_tail != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_tail <= 8'd0;
    end else if (column_valid) begin
      shift_tail <= 8'(LENGTH + 2);
    end else if (shift_tail != 8'd0) begin
      shift_tail <= shift_tail - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (shift_enable) begin
      for (int k = 0; k < 8; k++) begin
        luma[k][0]   <= column_data[20*k +: 10];
        chroma[k][0] <= column_data[20*k+10 +: 10];
        for (int p = 1; p < LENGTH; p++) begin
          luma[k][p]   <= luma[k][p-1];
          chroma[k][p] <= chroma[k][p-1];
        end
      end
    end
  end

  // edge columns 0, 1, 190, 191
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (column_valid && column_index == 8'd0) begin
        edge_left_luma[k] <= column_data[20*k +: 10];
        edge_chroma[k][0] <= column_data[20*k+10 +: 10];
      end
      if (column_valid && column_index == 8'd1) begin
        edge_chroma[k][1] <= column_data[20*k+10 +: 10];
      end
      if (column_valid && column_index == 8'd190) begin
        edge_chroma[k][2] <= column_data[20*k+10 +: 10];
      end
      if (column_valid && column_index == 8'd191) begin
        edge_right_luma[k] <= column_data[20*k +: 10];
        edge_chroma[k][3]  <= column_data[20*k+10 +: 10];
      end
    end
  end

  // ==========================================================================
  // Search view
  // ==========================================================================

  logic       search_start;
  logic [7:0] search_column;
  logic [7:0][SEARCH_RANGE:1] search_left;
  logic [7:0][SEARCH_RANGE:1] search_right;
  logic [7:0] busy_count;

  assign search_start = (line_time == 8'(SEARCH_OFFSET - 1)) && search_line;

  always_ff @(posedge clk) begin
    if (clear) begin
      srch_valid    <= 1'b0;
      search_column <= 8'd0;
    end else if (search_start) begin
      srch_valid    <= 1'b1;
      search_column <= 8'd0;
    end else if (srch_valid) begin
      search_column <= search_column + 8'd1;
      if (search_column == 8'd191) begin
        srch_valid <= 1'b0;
      end
    end
  end

  assign srch_block      = search_column[7:2];
  assign srch_block_last = search_column[1:0] == 2'd3;

  // Offset i beyond the left edge while column < i, beyond the right edge
  // once column + i > 191. Both are thermometers that move one offset a
  // column. One copy per window row keeps the select loads low.
  for (genvar k = 0; k < 8; k++) begin : g_search_edge
    (* keep *) always_ff @(posedge clk) begin
      if (search_start) begin
        search_left[k]  <= '1;
        search_right[k] <= '0;
      end else begin
        for (int i = 1; i <= R; i++) begin
          search_left[k][i]  <= (i == 1) ? 1'b0 : search_left[k][i-1];
          search_right[k][i] <= (i == R) ? (search_column >= 8'(191 - R)) : search_right[k][i+1];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int dx = -R; dx <= R; dx++) begin
        if (dx < 0 && search_left[k][-dx]) begin
          srch_ref[10*(k*P + dx + R) +: 10] = edge_left_luma[k];
        end else if (dx > 0 && search_right[k][dx]) begin
          srch_ref[10*(k*P + dx + R) +: 10] = edge_right_luma[k];
        end else begin
          srch_ref[10*(k*P + dx + R) +: 10] = luma[k][SEARCH_BASE - dx];
        end
      end
    end
  end

  // The search clock runs from before the first column until the last
  // vector of the line has left the minimum select. A cancel does not stop
  // it, so that the search pipeline drains.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_count <= 8'd0;
    end else if (line_time == 8'(SEARCH_OFFSET - 2) && search_line) begin
      busy_count <= 8'(BUSY_CYCLES);
    end else if (busy_count != 8'd0) begin
      busy_count <= busy_count - 8'd1;
    end
  end

  assign search_busy = busy_count != 8'd0;

  // ==========================================================================
  // Tap stage 0: vector read
  // ==========================================================================

  logic       tap_start;
  logic       next_valid;
  logic [7:0] next_column;
  logic       p0_valid;
  logic [7:0] p0_column;
  logic       p0_search;
  logic       p0_tuser;
  logic [1:0] p0_delay;

  assign tap_start   = (line_time == 8'(TAP_OFFSET - 1)) && window_line;
  assign next_valid  = tap_start || (p0_valid && p0_column != 8'd191);
  assign next_column = tap_start ? 8'd0 : p0_column + 8'd1;

  assign store_read   = next_valid;
  assign store_block  = next_column[7:2];
  assign store_latest = tap_start ? search_line : p0_search;

  always_ff @(posedge clk) begin
    if (clear) begin
      p0_valid <= 1'b0;
    end else begin
      p0_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    p0_column <= next_column;
    if (tap_start) begin
      p0_search <= search_line;
      p0_tuser  <= stripe_tuser && (line_row == 12'd5);
      p0_delay  <= 2'd2 - line_delay;
    end
  end

  // ==========================================================================
  // Tap stage 1: selects
  // ==========================================================================

  logic       p1_valid;
  logic [7:0] p1_column;
  logic       p1_search;
  logic       p1_tuser;
  logic [1:0] p1_delay;
  logic [3:0] p1_left_room;
  logic [3:0] p1_right_room;

  always_ff @(posedge clk) begin
    if (clear) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= p0_valid;
    end
  end

  // distance to each edge, saturated at 8
  always_ff @(posedge clk) begin
    p1_column     <= p0_column;
    p1_search     <= p0_search;
    p1_tuser      <= p0_tuser;
    p1_delay      <= p0_delay;
    p1_left_room  <= (p0_column < 8'd8) ? p0_column[3:0] : 4'd8;
    p1_right_room <= (p0_column > 8'd183) ? 4'(8'd191 - p0_column) : 4'd8;
  end

  logic signed [4:0] chroma_dx;
  logic              luma_left;
  logic              luma_right;
  logic              chroma_left;
  logic              chroma_right;
  logic [LUMA_SELECT-1:0]   luma_select_next;
  logic [CHROMA_SELECT-1:0] chroma_select_next;
  logic [4:0]               row_select_next;

  // chroma vector: dx rounded toward zero to an even value
  assign chroma_dx = !store_dx[0] ? store_dx : (store_dx[4] ? store_dx + 5'sd1 : store_dx - 5'sd1);

  assign luma_left    = ($signed({store_dx[4], store_dx}) + $signed({2'b00, p1_left_room})) < 0;
  assign luma_right   = store_dx > $signed({1'b0, p1_right_room});
  assign chroma_left  = ($signed({chroma_dx[4], chroma_dx}) + $signed({2'b00, p1_left_room})) < 0;
  assign chroma_right = chroma_dx > $signed({1'b0, p1_right_room});

  always_comb begin
    for (int i = 0; i < P; i++) begin
      luma_select_next[i] = (store_dx == 5'(i - R)) && !luma_left && !luma_right;
    end
    luma_select_next[P]     = luma_left;
    luma_select_next[P + 1] = luma_right;
    for (int i = 0; i < CHROMA_TAPS; i++) begin
      chroma_select_next[i] = (chroma_dx == 5'(2 * i - CHROMA_RANGE)) && !chroma_left && !chroma_right;
    end
    chroma_select_next[CHROMA_TAPS]     = chroma_left && !p1_column[0];
    chroma_select_next[CHROMA_TAPS + 1] = chroma_left && p1_column[0];
    chroma_select_next[CHROMA_TAPS + 2] = chroma_right && !p1_column[0];
    chroma_select_next[CHROMA_TAPS + 3] = chroma_right && p1_column[0];
    for (int i = 0; i < 5; i++) begin
      row_select_next[i] = store_dy == 3'(i - 2);
    end
  end

  // ==========================================================================
  // Tap stage 2: column select
  // ==========================================================================

  // The selects are registered once per window row so that each copy drives
  // ten multiplexer bits.
  logic       p2_valid;
  logic [7:0] p2_column;
  logic       p2_search;
  logic       p2_tuser;
  logic [1:0] p2_delay;
  logic       p2_flag;
  logic [4:0][LUMA_SELECT-1:0]   luma_select;
  logic [7:0][CHROMA_SELECT-1:0] chroma_select;
  logic [4:0]                    p2_row_luma;
  logic [1:0][4:0]               p2_row_chroma;

  always_ff @(posedge clk) begin
    if (clear) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p2_column   <= p1_column;
    p2_search   <= p1_search;
    p2_tuser    <= p1_tuser;
    p2_delay    <= p1_delay;
    p2_flag     <= store_flag;
    p2_row_luma <= row_select_next;
  end

  for (genvar k = 0; k < 5; k++) begin : g_luma_select
    (* keep *) always_ff @(posedge clk) begin
      luma_select[k] <= luma_select_next;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_chroma_select
    (* keep *) always_ff @(posedge clk) begin
      chroma_select[k] <= chroma_select_next;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_row_select
    (* keep *) always_ff @(posedge clk) begin
      p2_row_chroma[c] <= row_select_next;
    end
  end

  logic [4:0][9:0] luma_column_next;
  logic [7:0][9:0] chroma_column_next;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      luma_column_next[k] = (edge_left_luma[k] & {10{luma_select[k][P]}})
                          | (edge_right_luma[k] & {10{luma_select[k][P + 1]}});
      for (int i = 0; i < P; i++) begin
        luma_column_next[k] = luma_column_next[k] | (luma[k][TAP_BASE + R - i] & {10{luma_select[k][i]}});
      end
    end
    for (int k = 0; k < 8; k++) begin
      chroma_column_next[k] = '0;
      for (int e = 0; e < 4; e++) begin
        chroma_column_next[k] = chroma_column_next[k] | (edge_chroma[k][e] & {10{chroma_select[k][CHROMA_TAPS + e]}});
      end
      for (int i = 0; i < CHROMA_TAPS; i++) begin
        chroma_column_next[k] = chroma_column_next[k]
                              | (chroma[k][TAP_BASE + CHROMA_RANGE - 2 * i] & {10{chroma_select[k][i]}});
      end
    end
  end

  // ==========================================================================
  // Tap stage 3: row select
  // ==========================================================================

  logic       p3_valid;
  logic [7:0] p3_column;
  logic       p3_search;
  logic       p3_tuser;
  logic [1:0] p3_delay;
  logic       p3_flag;
  logic [4:0][9:0] p3_luma;
  logic [7:0][9:0] p3_chroma;
  logic [3:0][9:0] p3_zero;
  logic [4:0]      p3_row_luma;
  logic [3:0][4:0] p3_row_chroma;

  always_ff @(posedge clk) begin
    if (clear) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    p3_column     <= p2_column;
    p3_search     <= p2_search;
    p3_tuser      <= p2_tuser;
    p3_delay      <= p2_delay;
    p3_flag       <= p2_flag;
    p3_luma       <= luma_column_next;
    p3_chroma     <= chroma_column_next;
    p3_row_luma   <= p2_row_luma;
    for (int j = 0; j < 4; j++) begin
      p3_zero[j] <= chroma[2 + j][TAP_BASE];
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_row_chroma
    (* keep *) always_ff @(posedge clk) begin
      p3_row_chroma[j] <= p2_row_chroma[j / 2];
    end
  end

  logic [9:0]      luma_tap_next;
  logic [3:0][9:0] chroma_tap_next;

  always_comb begin
    luma_tap_next = '0;
    for (int i = 0; i < 5; i++) begin
      luma_tap_next = luma_tap_next | (p3_luma[i] & {10{p3_row_luma[i]}});
    end
    for (int j = 0; j < 4; j++) begin
      chroma_tap_next[j] = '0;
      for (int i = 0; i < 5; i++) begin
        chroma_tap_next[j] = chroma_tap_next[j] | (p3_chroma[j + i] & {10{p3_row_chroma[j][i]}});
      end
    end
  end

  // ==========================================================================
  // Tap stage 4: taps to the chroma check
  // ==========================================================================

  logic       p4_valid;
  logic [7:0] p4_column;
  logic       p4_search;
  logic       p4_tuser;
  logic [1:0] p4_delay;
  logic       p4_flag;
  logic [9:0]      p4_luma;
  logic [3:0][9:0] p4_chroma;
  logic [3:0][9:0] p4_zero;

  always_ff @(posedge clk) begin
    if (clear) begin
      p4_valid <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
    end
  end

  always_ff @(posedge clk) begin
    p4_column <= p3_column;
    p4_search <= p3_search;
    p4_tuser  <= p3_tuser;
    p4_delay  <= p3_delay;
    p4_flag   <= p3_flag;
    p4_luma   <= luma_tap_next;
    p4_chroma <= chroma_tap_next;
    p4_zero   <= p3_zero;
  end

  assign check_valid  = p4_valid && p4_search;
  assign check_first  = p4_column[1:0] == 2'd0;
  assign check_last   = p4_column[1:0] == 2'd3;
  assign check_block  = p4_column[7:2];
  assign check_vector = p4_chroma;
  assign check_zero   = p4_zero;

  // ==========================================================================
  // Hold until the chroma flag
  // ==========================================================================

  // The flag of a block is known after its last column has been checked, so
  // every pixel waits five cycles with its luma tap and both chroma taps.
  logic [HOLD-1:0]       hold_valid;
  logic [HOLD-1:0][7:0]  hold_column;
  logic [HOLD-1:0]       hold_search;
  logic [HOLD-1:0]       hold_tuser;
  logic [HOLD-1:0][1:0]  hold_delay;
  logic [HOLD-1:0]       hold_flag;
  logic [HOLD-1:0][9:0]  hold_luma;
  logic [HOLD-1:0][9:0]  hold_chroma;
  logic [HOLD-1:0][9:0]  hold_zero;

  always_ff @(posedge clk) begin
    if (clear) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= {hold_valid[HOLD-2:0], p4_valid};
    end
  end

  always_ff @(posedge clk) begin
    hold_column[0] <= p4_column;
    hold_search[0] <= p4_search;
    hold_tuser[0]  <= p4_tuser;
    hold_delay[0]  <= p4_delay;
    hold_flag[0]   <= p4_flag;
    hold_luma[0]   <= p4_luma;
    hold_chroma[0] <= p4_chroma[0];
    hold_zero[0]   <= p4_zero[0];
    for (int i = 1; i < HOLD; i++) begin
      hold_column[i] <= hold_column[i-1];
      hold_search[i] <= hold_search[i-1];
      hold_tuser[i]  <= hold_tuser[i-1];
      hold_delay[i]  <= hold_delay[i-1];
      hold_flag[i]   <= hold_flag[i-1];
      hold_luma[i]   <= hold_luma[i-1];
      hold_chroma[i] <= hold_chroma[i-1];
      hold_zero[i]   <= hold_zero[i-1];
    end
  end

  // ==========================================================================
  // Blend outputs
  // ==========================================================================

  logic       final_valid;
  logic       final_search;
  logic       final_first;
  logic       flag_held;
  logic       use_zero;

  assign final_valid  = hold_valid[HOLD-1];
  assign final_search = hold_search[HOLD-1];
  assign final_first  = hold_column[HOLD-1][1:0] == 2'd0;

  // In a search line the flag comes straight from the check, in the cycle
  // of the block's first pixel, and is held for the other three.
  assign use_zero = !final_search ? hold_flag[HOLD-1] : (final_first ? flag_value : flag_held);

  always_ff @(posedge clk) begin
    if (final_valid && final_search && final_first) begin
      flag_held <= flag_value;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      bl_valid <= 1'b0;
      bl_tuser <= 1'b0;
    end else begin
      bl_valid <= final_valid;
      bl_tuser <= final_valid && hold_tuser[HOLD-1] && (hold_column[HOLD-1] == 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    bl_col   <= hold_column[HOLD-1];
    bl_delay <= hold_delay[HOLD-1];
    bl_ref   <= {use_zero ? hold_zero[HOLD-1] : hold_chroma[HOLD-1], hold_luma[HOLD-1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bl_cancel <= 1'b0;
    end else begin
      bl_cancel <= stripe_cancel;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(final_valid && final_search && final_first) || flag_valid)
        else $error("tnr_window: chroma flag missing for block %0d", hold_column[HOLD-1][7:2]);
    end
  end

endmodule
