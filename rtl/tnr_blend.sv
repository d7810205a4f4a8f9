// ============================================================================
// tnr_blend.sv : per-pixel gain blend of current and reference
// ============================================================================

module tnr_blend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bl_valid,
  input  logic        bl_tuser,
  input  logic [7:0]  bl_col,
  input  logic [19:0] bl_cur,
  input  logic [19:0] bl_ref,
  input  logic [1:0]  bl_delay,
  input  logic        bl_cancel,
  input  logic [11:0] gain_floor,
  output logic        table_read,
  output logic [7:0]  table_address,
  input  logic [31:0] table_data,
  output logic        out_tvalid,
  output logic        out_tuser,
  output logic        out_tlast,
  output logic [19:0] out_tdata
);

  // Stage k holds the pixel presented k cycles earlier. The result is
  // formed from stage LAST_STAGE and enters the port register at stage
  // BLEND_LATENCY, or one or two cycles later through the hold registers.
  localparam int BLEND_LATENCY = 16;
  localparam int LAST_STAGE    = BLEND_LATENCY - 1;
  localparam int MULTIPLY      = LAST_STAGE - 1;
  localparam int GAIN_STAGE    = MULTIPLY - 1;

  // ----------------------------------------------------------------------------
  // Control pipeline
  // ----------------------------------------------------------------------------

  logic       valid [1:LAST_STAGE];
  logic       tuser [1:LAST_STAGE];
  logic       last  [1:LAST_STAGE];
  logic [1:0] delay [1:LAST_STAGE];

  always_ff @(posedge clk) begin
    if (!rst_n || bl_cancel) begin
      for (int k = 1; k <= LAST_STAGE; k++) begin
        valid[k] <= 1'b0;
      end
    end else begin
      valid[1] <= bl_valid;
      for (int k = 2; k <= LAST_STAGE; k++) begin
        valid[k] <= valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tuser[1] <= bl_tuser;
    last[1]  <= (bl_col == 8'd191);
    delay[1] <= bl_delay;
    for (int k = 2; k <= LAST_STAGE; k++) begin
      tuser[k] <= tuser[k-1];
      last[k]  <= last[k-1];
      delay[k] <= delay[k-1];
    end
  end

  // ----------------------------------------------------------------------------
  // Input registers and table read
  // ----------------------------------------------------------------------------

  logic [9:0] current_luma;
  logic [9:0] current_chroma;
  logic [9:0] reference_luma    [1:LAST_STAGE];
  logic [9:0] reference_chroma  [1:LAST_STAGE];
  logic       edge_luma_left    [1:4];
  logic       edge_chroma_left  [1:4];
  logic       edge_chroma_right [1:4];
  logic       odd               [1:GAIN_STAGE];

  always_ff @(posedge clk) begin
    current_luma         <= bl_cur[9:0];
    current_chroma       <= bl_cur[19:10];
    reference_luma[1]    <= bl_ref[9:0];
    reference_chroma[1]  <= bl_ref[19:10];
    edge_luma_left[1]    <= (bl_col == 8'd0);
    edge_chroma_left[1]  <= (bl_col <= 8'd1);
    edge_chroma_right[1] <= (bl_col >= 8'd190);
    odd[1]               <= bl_col[0];
    for (int k = 2; k <= LAST_STAGE; k++) begin
      reference_luma[k]   <= reference_luma[k-1];
      reference_chroma[k] <= reference_chroma[k-1];
    end
    for (int k = 2; k <= 4; k++) begin
      edge_luma_left[k]    <= edge_luma_left[k-1];
      edge_chroma_left[k]  <= edge_chroma_left[k-1];
      edge_chroma_right[k] <= edge_chroma_right[k-1];
    end
    for (int k = 2; k <= GAIN_STAGE; k++) begin
      odd[k] <= odd[k-1];
    end
  end

  // table data of stage 1 returns in stage 3
  assign table_read    = valid[1];
  assign table_address = reference_luma[1][9:2];

  // ----------------------------------------------------------------------------
  // Differences and magnitudes
  // ----------------------------------------------------------------------------

  logic signed [10:0] difference_luma_next;
  logic signed [10:0] difference_chroma_next;
  logic signed [10:0] difference_luma        [2:MULTIPLY];
  logic signed [10:0] difference_chroma      [2:MULTIPLY];
  logic        [9:0]  magnitude_luma         [2:5];
  logic        [9:0]  magnitude_chroma       [2:6];

  assign difference_luma_next   = {1'b0, current_luma} - {1'b0, reference_luma[1]};
  assign difference_chroma_next = {1'b0, current_chroma} - {1'b0, reference_chroma[1]};

  always_ff @(posedge clk) begin
    difference_luma[2]   <= difference_luma_next;
    difference_chroma[2] <= difference_chroma_next;
    magnitude_luma[2]    <= difference_luma_next[10] ? 10'(-difference_luma_next) : difference_luma_next[9:0];
    magnitude_chroma[2]  <= difference_chroma_next[10] ? 10'(-difference_chroma_next) : difference_chroma_next[9:0];
    for (int k = 3; k <= MULTIPLY; k++) begin
      difference_luma[k]   <= difference_luma[k-1];
      difference_chroma[k] <= difference_chroma[k-1];
    end
    for (int k = 3; k <= 5; k++) begin
      magnitude_luma[k] <= magnitude_luma[k-1];
    end
    for (int k = 3; k <= 6; k++) begin
      magnitude_chroma[k] <= magnitude_chroma[k-1];
    end
  end

  // ----------------------------------------------------------------------------
  // Three-tap sums and square
  // ----------------------------------------------------------------------------

  // In stage 4 the pixel of stage 2 is the neighbour at x+2 and that of
  // stage 3 the one at x+1. At a line edge the missing neighbour takes the
  // centre value, since the edge sample of the same component is the centre.
  logic [9:0]  luma_left;
  logic [9:0]  luma_right;
  logic [9:0]  chroma_left;
  logic [9:0]  chroma_right;
  logic [11:0] sum_luma;
  logic [11:0] sum_chroma;

  assign luma_left    = edge_luma_left[4] ? magnitude_luma[4] : magnitude_luma[5];
  assign luma_right   = last[4] ? magnitude_luma[4] : magnitude_luma[3];
  assign chroma_left  = edge_chroma_left[4] ? magnitude_chroma[4] : magnitude_chroma[6];
  assign chroma_right = edge_chroma_right[4] ? magnitude_chroma[4] : magnitude_chroma[2];

  always_ff @(posedge clk) begin
    sum_luma   <= 12'(luma_left) + 12'(magnitude_luma[4]) + 12'(luma_right);
    sum_chroma <= 12'(chroma_left) + 12'(magnitude_chroma[4]) + 12'(chroma_right);
  end

  // The square is taken in two cycles: the halves of s = 64h + l are
  // multiplied first, and E = 4096h^2 + 128hl + l^2 and E + V are summed
  // in the next cycle.
  logic [11:0] square_high_luma;
  logic [11:0] square_cross_luma;
  logic [11:0] square_low_luma;
  logic [11:0] square_high_chroma;
  logic [11:0] square_cross_chroma;
  logic [11:0] square_low_chroma;

  always_ff @(posedge clk) begin
    square_high_luma    <= 12'(sum_luma[11:6]) * 12'(sum_luma[11:6]);
    square_cross_luma   <= 12'(sum_luma[11:6]) * 12'(sum_luma[5:0]);
    square_low_luma     <= 12'(sum_luma[5:0]) * 12'(sum_luma[5:0]);
    square_high_chroma  <= 12'(sum_chroma[11:6]) * 12'(sum_chroma[11:6]);
    square_cross_chroma <= 12'(sum_chroma[11:6]) * 12'(sum_chroma[5:0]);
    square_low_chroma   <= 12'(sum_chroma[5:0]) * 12'(sum_chroma[5:0]);
  end

  // ----------------------------------------------------------------------------
  // Variance
  // ----------------------------------------------------------------------------

  // The odd pixel's chroma is Cr co-sited with the even pixel before it,
  // so it takes the chroma variance of that pixel's read.
  logic [15:0] chroma_previous;
  logic [15:0] variance_luma   [4:6];
  logic [15:0] variance_chroma [4:6];

  always_ff @(posedge clk) begin
    chroma_previous    <= table_data[31:16];
    variance_luma[4]   <= table_data[15:0];
    variance_chroma[4] <= odd[3] ? chroma_previous : table_data[31:16];
    for (int k = 5; k <= 6; k++) begin
      variance_luma[k]   <= variance_luma[k-1];
      variance_chroma[k] <= variance_chroma[k-1];
    end
  end

  // ----------------------------------------------------------------------------
  // Gain division
  // ----------------------------------------------------------------------------

  logic [23:0] dividend_luma;
  logic [23:0] dividend_chroma;
  logic [24:0] divisor_luma;
  logic [24:0] divisor_chroma;
  logic [11:0] quotient_luma;
  logic [11:0] quotient_chroma;

  always_ff @(posedge clk) begin
    dividend_luma   <= {square_high_luma, 12'd0} + {5'd0, square_cross_luma, 7'd0} + 24'(square_low_luma);
    dividend_chroma <= {square_high_chroma, 12'd0} + {5'd0, square_cross_chroma, 7'd0} + 24'(square_low_chroma);
    divisor_luma    <= {1'b0, square_high_luma, 12'd0} + {6'd0, square_cross_luma, 7'd0}
                     + 25'(square_low_luma) + 25'(variance_luma[6]);
    divisor_chroma  <= {1'b0, square_high_chroma, 12'd0} + {6'd0, square_cross_chroma, 7'd0}
                     + 25'(square_low_chroma) + 25'(variance_chroma[6]);
  end

  tnr_divider u_divider_luma (
    .clk      (clk),
    .dividend (dividend_luma),
    .divisor  (divisor_luma),
    .quotient (quotient_luma)
  );

  tnr_divider u_divider_chroma (
    .clk      (clk),
    .dividend (dividend_chroma),
    .divisor  (divisor_chroma),
    .quotient (quotient_chroma)
  );

  // ----------------------------------------------------------------------------
  // Floor and chroma maximum
  // ----------------------------------------------------------------------------

  // Chroma takes the larger of its own gain and the luma gain co-sited with
  // it, which is the even pixel's: for an odd pixel (Cr) that is the floored
  // luma gain of the pixel before, held in gain_luma, since the pixels of a
  // line pass one a cycle. The comparisons run side by side.
  logic        luma_above_floor;
  logic        chroma_above_floor;
  logic        chroma_above_luma;
  logic [11:0] floored_luma;
  logic [11:0] cosited_luma;
  logic [11:0] gain_luma;
  logic [11:0] gain_chroma;

  assign luma_above_floor   = (quotient_luma > gain_floor);
  assign chroma_above_floor = (quotient_chroma > gain_floor);
  assign chroma_above_luma  = odd[GAIN_STAGE] ? (quotient_chroma > gain_luma) : (quotient_chroma > quotient_luma);
  assign floored_luma       = luma_above_floor ? quotient_luma : gain_floor;
  assign cosited_luma       = odd[GAIN_STAGE] ? gain_luma : floored_luma;

  always_ff @(posedge clk) begin
    gain_luma   <= floored_luma;
    gain_chroma <= (chroma_above_floor && chroma_above_luma) ? quotient_chroma : cosited_luma;
  end

  // ----------------------------------------------------------------------------
  // Multiply, round and clamp
  // ----------------------------------------------------------------------------

  logic signed [16:0] gain_high_luma;
  logic signed [16:0] gain_low_luma;
  logic signed [16:0] gain_high_chroma;
  logic signed [16:0] gain_low_chroma;
  logic signed [16:0] difference_luma_wide;
  logic signed [16:0] difference_chroma_wide;
  logic signed [16:0] product_high_luma;
  logic signed [16:0] product_low_luma;
  logic signed [16:0] product_high_chroma;
  logic signed [16:0] product_low_chroma;
  logic signed [24:0] scaled_reference_luma;
  logic signed [24:0] scaled_reference_chroma;
  logic signed [12:0] blended_luma;
  logic signed [12:0] blended_chroma;
  logic        [9:0]  result_luma;
  logic        [9:0]  result_chroma;

  // The gain is split as g = 64gh + gl, and the two partial products are
  // summed with the reference and the rounding constant in the next cycle.
  assign gain_high_luma         = {11'd0, gain_luma[11:6]};
  assign gain_low_luma          = {11'd0, gain_luma[5:0]};
  assign gain_high_chroma       = {11'd0, gain_chroma[11:6]};
  assign gain_low_chroma        = {11'd0, gain_chroma[5:0]};
  assign difference_luma_wide   = 17'(difference_luma[MULTIPLY]);
  assign difference_chroma_wide = 17'(difference_chroma[MULTIPLY]);

  always_ff @(posedge clk) begin
    product_high_luma   <= gain_high_luma * difference_luma_wide;
    product_low_luma    <= gain_low_luma * difference_luma_wide;
    product_high_chroma <= gain_high_chroma * difference_chroma_wide;
    product_low_chroma  <= gain_low_chroma * difference_chroma_wide;
  end

  // (4096 ref + g d + 2048) >>> 12 is ref plus the rounded step
  assign scaled_reference_luma   = {3'd0, reference_luma[LAST_STAGE], 12'h800};
  assign scaled_reference_chroma = {3'd0, reference_chroma[LAST_STAGE], 12'h800};
  assign blended_luma            = 13'((scaled_reference_luma + (25'(product_high_luma) <<< 6)
                                        + 25'(product_low_luma)) >>> 12);
  assign blended_chroma          = 13'((scaled_reference_chroma + (25'(product_high_chroma) <<< 6)
                                        + 25'(product_low_chroma)) >>> 12);

  always_comb begin
    if (blended_luma[12]) begin
      result_luma = 10'd0;
    end else if (blended_luma[11:10] != 2'b00) begin
      result_luma = 10'd1023;
    end else begin
      result_luma = blended_luma[9:0];
    end
  end

  always_comb begin
    if (blended_chroma[12]) begin
      result_chroma = 10'd0;
    end else if (blended_chroma[11:10] != 2'b00) begin
      result_chroma = 10'd1023;
    end else begin
      result_chroma = blended_chroma[9:0];
    end
  end

  // ----------------------------------------------------------------------------
  // Output alignment and port registers
  // ----------------------------------------------------------------------------

  // A pixel leaves after as many hold stages as its line delay names.
  // Output lines never overlap, so at most one source is ready a cycle.
  logic        leave_now;
  logic        hold1_valid;
  logic        hold1_late;
  logic        hold1_tuser;
  logic        hold1_last;
  logic [19:0] hold1_data;
  logic        hold2_valid;
  logic        hold2_tuser;
  logic        hold2_last;
  logic [19:0] hold2_data;
  logic        leave_hold1;

  assign leave_now   = valid[LAST_STAGE] && (delay[LAST_STAGE] == 2'd0);
  assign leave_hold1 = hold1_valid && !hold1_late;

  always_ff @(posedge clk) begin
    if (!rst_n || bl_cancel) begin
      hold1_valid <= 1'b0;
      hold2_valid <= 1'b0;
    end else begin
      hold1_valid <= valid[LAST_STAGE] && (delay[LAST_STAGE] != 2'd0);
      hold2_valid <= hold1_valid && hold1_late;
    end
  end

  always_ff @(posedge clk) begin
    hold1_late  <= (delay[LAST_STAGE] == 2'd2);
    hold1_tuser <= tuser[LAST_STAGE];
    hold1_last  <= last[LAST_STAGE];
    hold1_data  <= {result_chroma, result_luma};
    hold2_tuser <= hold1_tuser;
    hold2_last  <= hold1_last;
    hold2_data  <= hold1_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bl_cancel) begin
      out_tvalid <= 1'b0;
      out_tuser  <= 1'b0;
      out_tlast  <= 1'b0;
      out_tdata  <= '0;
    end else if (leave_now) begin
      out_tvalid <= 1'b1;
      out_tuser  <= tuser[LAST_STAGE];
      out_tlast  <= last[LAST_STAGE];
      out_tdata  <= {result_chroma, result_luma};
    end else if (leave_hold1) begin
      out_tvalid <= 1'b1;
      out_tuser  <= hold1_tuser;
      out_tlast  <= hold1_last;
      out_tdata  <= hold1_data;
    end else if (hold2_valid) begin
      out_tvalid <= 1'b1;
      out_tuser  <= hold2_tuser;
      out_tlast  <= hold2_last;
      out_tdata  <= hold2_data;
    end else begin
      out_tvalid <= 1'b0;
      out_tuser  <= 1'b0;
      out_tlast  <= 1'b0;
      out_tdata  <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(leave_now && leave_hold1));
      assert (!(leave_now && hold2_valid));
      assert (!(leave_hold1 && hold2_valid));
    end
  end

endmodule
