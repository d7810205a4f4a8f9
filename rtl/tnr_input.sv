// ============================================================================
// tnr_input.sv : stream capture, checks, line timebase and flush lines
// ============================================================================

module tnr_input #(
  parameter int FLUSH_TAIL = 240
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_tvalid,
  input  logic        pix_tuser,
  input  logic        pix_tlast,
  input  logic [19:0] pix_tdata,
  input  logic        ref_tvalid,
  input  logic        ref_tuser,
  input  logic        ref_tlast,
  input  logic [19:0] ref_tdata,
  input  logic [11:0] height_reg,
  input  logic [11:0] floor_reg,
  output logic        beat_valid,
  output logic [7:0]  beat_col,
  output logic [19:0] beat_cur,
  output logic [19:0] beat_ref,
  output logic        line_start,
  output logic [11:0] line_number,
  output logic        line_input,
  output logic [11:0] stripe_height,
  output logic [11:0] gain_floor,
  output logic        stripe_tuser,
  output logic [1:0]  line_delay,
  output logic        stripe_cancel,
  output logic        evt_drop,
  output logic        evt_length,
  output logic        evt_gap,
  output logic        evt_step,
  output logic        evt_restart,
  output logic        busy,
  output logic        wait_frame
);

  localparam int LAST_COLUMN  = 191;
  localparam int FLUSH_LINES  = 5;

  function automatic int counter_width(input int value);
    int width;
    width = 1;
    while ((1 << width) <= value) begin
      width++;
    end
    return width;
  endfunction

  localparam int TAIL_WIDTH = counter_width(FLUSH_TAIL + 2);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic        pix_valid_q;
  logic        pix_user_q;
  logic        pix_last_q;
  logic [19:0] pix_data_q;
  logic        ref_valid_q;
  logic        ref_user_q;
  logic        ref_last_q;
  logic [19:0] ref_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid_q <= 1'b0;
      pix_user_q  <= 1'b0;
      pix_last_q  <= 1'b0;
      ref_valid_q <= 1'b0;
      ref_user_q  <= 1'b0;
      ref_last_q  <= 1'b0;
    end else begin
      pix_valid_q <= pix_tvalid;
      pix_user_q  <= pix_tuser;
      pix_last_q  <= pix_tlast;
      ref_valid_q <= ref_tvalid;
      ref_user_q  <= ref_tuser;
      ref_last_q  <= ref_tlast;
    end
  end

  always_ff @(posedge clk) begin
    pix_data_q <= pix_tdata;
    ref_data_q <= ref_tdata;
  end

  // ==========================================================================
  // Grid
  // ==========================================================================

  logic [1:0] grid_phase;
  logic [1:0] start_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_phase <= 2'd0;
    end else if (grid_phase == 2'd2) begin
      grid_phase <= 2'd0;
    end else begin
      grid_phase <= grid_phase + 2'd1;
    end
  end

  // A first beat checked in phase p reaches the outputs 2 + d cycles later,
  // which must be a phase-0 cycle.
  always_comb begin
    case (grid_phase)
      2'd0:    start_delay = 2'd1;
      2'd1:    start_delay = 2'd0;
      default: start_delay = 2'd2;
    endcase
  end

  // ==========================================================================
  // Beat checks
  // ==========================================================================

  logic        waiting;
  logic        in_stripe;
  logic        in_line;
  logic        flushing;
  logic [7:0]  column;
  logic [11:0] line_count;
  logic [1:0]  input_delay;
  logic        tail_done;
  logic        flush_pending;

  logic        any_valid;
  logic        both_valid;
  logic        frame_start;
  logic        mismatch;
  logic        stripe_busy;
  logic        last_expected;
  logic        start_step;
  logic        start_length;
  logic        start_clean;
  logic        checking;
  logic        error_drop;
  logic        error_gap;
  logic        error_step;
  logic        error_length;
  logic        error;
  logic        restart;
  logic        cancel;
  logic        accept;
  logic        accept_line_start;
  logic        accept_stripe_start;
  logic        accept_line_end;
  logic        accept_stripe_end;
  logic [7:0]  accept_column;
  logic [1:0]  accept_delay;

  assign any_valid     = pix_valid_q || ref_valid_q;
  assign both_valid    = pix_valid_q && ref_valid_q;
  assign frame_start   = both_valid && pix_user_q && ref_user_q;
  assign mismatch      = (pix_valid_q != ref_valid_q) || (both_valid && ((pix_user_q != ref_user_q) || (pix_last_q != ref_last_q)));
  assign stripe_busy   = in_stripe || flushing;
  assign last_expected = in_line && (column == 8'(LAST_COLUMN));

  // frame start, accepted in every state
  assign start_step   = frame_start && (pix_last_q != ref_last_q);
  assign restart      = frame_start && !start_step && stripe_busy;
  assign start_length = frame_start && !start_step && pix_last_q;
  assign start_clean  = frame_start && !start_step && !pix_last_q;

  // other beats, ignored while waiting for a frame start
  assign checking     = !waiting && !frame_start;
  assign error_step   = checking && any_valid && mismatch;
  assign error_drop   = checking && flushing && any_valid && !mismatch;
  assign error_gap    = checking && !flushing && in_line && !any_valid;
  assign error_length = checking && !flushing && any_valid && !mismatch && (pix_last_q != last_expected);

  // A dropped beat leaves the flush running, so the stripe's output completes
  // unless a new frame starts before the flush ends.
  assign error  = start_step || start_length || error_drop || error_gap || error_step || error_length;
  assign cancel = restart || (error && stripe_busy && !error_drop) || (start_clean && flush_pending);

  // accepted beats
  assign accept              = start_clean || (checking && !flushing && any_valid && !mismatch && !error_length);
  assign accept_line_start   = accept && (start_clean || !in_line);
  assign accept_stripe_start = start_clean || (accept && !in_line && !in_stripe);
  assign accept_line_end     = accept && last_expected && !start_clean;
  assign accept_stripe_end   = accept_line_end && (line_count == stripe_height - 12'd1);
  assign accept_column       = accept_line_start ? 8'd0 : column;
  assign accept_delay        = accept_line_start ? start_delay : input_delay;

  // ==========================================================================
  // Stripe state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting   <= 1'b1;
      in_stripe <= 1'b0;
      in_line   <= 1'b0;
      flushing  <= 1'b0;
    end else if (error_drop) begin
      // The flush goes on to its tail, and its beats are ignored from here.
      waiting   <= 1'b1;
      in_stripe <= 1'b0;
      in_line   <= 1'b0;
      flushing  <= !tail_done;
    end else if (error) begin
      waiting   <= 1'b1;
      in_stripe <= 1'b0;
      in_line   <= 1'b0;
      flushing  <= 1'b0;
    end else if (accept) begin
      waiting   <= 1'b0;
      in_stripe <= !accept_stripe_end;
      in_line   <= !accept_line_end;
      flushing  <= accept_stripe_end;
    end else if (tail_done) begin
      flushing  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column      <= 8'd0;
      line_count  <= 12'd0;
      input_delay <= 2'd0;
    end else begin
      if (accept) begin
        column <= accept_column + 8'd1;
      end
      if (accept_stripe_start) begin
        line_count <= 12'd0;
      end else if (accept_line_end) begin
        line_count <= line_count + 12'd1;
      end
      if (accept_line_start) begin
        input_delay <= start_delay;
      end
    end
  end

  // Stripe values are latched at the first beat. A height below four lines
  // is raised to four.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stripe_height <= 12'd4;
      gain_floor    <= 12'd0;
      stripe_tuser  <= 1'b0;
    end else if (accept_stripe_start) begin
      stripe_height <= (height_reg < 12'd4) ? 12'd4 : (height_reg & 12'hffc);
      gain_floor    <= floor_reg;
      stripe_tuser  <= start_clean;
    end
  end

  assign busy       = stripe_busy;
  assign wait_frame = waiting;

  // ==========================================================================
  // Status events
  // ==========================================================================

  logic [4:0] event_raw;
  logic [4:0] event_held;

  assign event_raw = {restart, error_step || start_step, error_gap, error_length || start_length, error_drop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_held  <= 5'd0;
      evt_drop    <= 1'b0;
      evt_length  <= 1'b0;
      evt_gap     <= 1'b0;
      evt_step    <= 1'b0;
      evt_restart <= 1'b0;
    end else begin
      event_held  <= event_raw;
      evt_drop    <= event_raw[0] || event_held[0];
      evt_length  <= event_raw[1] || event_held[1];
      evt_gap     <= event_raw[2] || event_held[2];
      evt_step    <= event_raw[3] || event_held[3];
      evt_restart <= event_raw[4] || event_held[4];
    end
  end

  // ==========================================================================
  // Grid delay line
  // ==========================================================================

  // Each beat carries its line's delay and leaves from the matching tap. A
  // line's first beat lands on the first phase-0 cycle at or after its check
  // plus two. The previous line's first beat landed at most two cycles after
  // its own check, at least 192 cycles earlier, and 192 is a multiple of
  // three, so the new start is at least 192 cycles after the previous one and
  // the previous line has already left every tap.
  typedef struct packed {
    logic        first;
    logic [1:0]  delay;
    logic [7:0]  column;
    logic [19:0] current_pixel;
    logic [19:0] reference_pixel;
  } beat_t;

  beat_t tap_beat [3];
  logic  tap_valid [3];
  logic  tap_match [3];
  beat_t checked;

  assign checked.first           = accept_stripe_start;
  assign checked.delay           = accept_delay;
  assign checked.column          = accept_column;
  assign checked.current_pixel   = pix_data_q;
  assign checked.reference_pixel = ref_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid[0] <= 1'b0;
      tap_valid[1] <= 1'b0;
      tap_valid[2] <= 1'b0;
    end else begin
      tap_valid[0] <= accept;
      tap_valid[1] <= tap_valid[0] && !cancel;
      tap_valid[2] <= tap_valid[1] && !cancel;
    end
  end

  always_ff @(posedge clk) begin
    tap_beat[0] <= checked;
    tap_beat[1] <= tap_beat[0];
    tap_beat[2] <= tap_beat[1];
  end

  assign tap_match[0] = tap_valid[0] && (tap_beat[0].delay == 2'd0);
  assign tap_match[1] = tap_valid[1] && (tap_beat[1].delay == 2'd1);
  assign tap_match[2] = tap_valid[2] && (tap_beat[2].delay == 2'd2);

  beat_t leaving;
  logic  leaving_valid;

  assign leaving_valid = tap_match[0] || tap_match[1] || tap_match[2];
  assign leaving       = tap_match[0] ? tap_beat[0] : (tap_match[1] ? tap_beat[1] : tap_beat[2]);

  // ==========================================================================
  // Line timebase and flush lines
  // ==========================================================================

  logic [12:0] line_index;
  logic [12:0] height_wide;
  logic [7:0]  line_time;
  logic        line_open;
  logic        flush_next;
  logic        flush_start;
  logic        new_line;
  logic        stripe_first;
  logic        following_input;
  logic        following_flush;
  logic        following_last;
  logic        tail_active;
  logic [TAIL_WIDTH-1:0] tail_count;

  // The stripe ends FLUSH_TAIL + 2 - line_delay cycles after the last flush
  // line starts. The output adds the same 2 - line_delay, so at the ports the
  // next stripe may start 773 + FLUSH_TAIL cycles after the last input beat.
  assign height_wide   = {1'b0, stripe_height};
  assign flush_start   = flush_next && (line_time == 8'(LAST_COLUMN));
  assign new_line      = (leaving_valid && (leaving.column == 8'd0)) || flush_start;
  assign stripe_first  = leaving_valid && leaving.first;
  assign tail_done     = tail_active && (tail_count == '0);
  assign flush_pending = flush_next || tail_active;

  // Flags of the line after the current one are prepared a cycle after each
  // line start, which keeps the compares off the cancel path. The first line
  // of a stripe is an input line and never the last one, since H >= 4.
  always_ff @(posedge clk) begin
    following_input <= line_index + 13'd1 < height_wide;
    following_flush <= (line_index + 13'd2 >= height_wide) && (line_index + 13'd1 < height_wide + 13'(FLUSH_LINES - 1));
    following_last  <= line_index + 13'd1 == height_wide + 13'(FLUSH_LINES - 1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      beat_valid  <= 1'b0;
      line_start  <= 1'b0;
      line_open   <= 1'b0;
      flush_next  <= 1'b0;
      tail_active <= 1'b0;
    end else begin
      beat_valid <= leaving_valid;
      line_start <= new_line;
      if (new_line) begin
        line_open  <= 1'b1;
        flush_next <= !stripe_first && following_flush;
      end
      if (new_line && !stripe_first && following_last) begin
        tail_active <= 1'b1;
      end else if (tail_done) begin
        tail_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_cur <= leaving.current_pixel;
    beat_ref <= leaving.reference_pixel;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_col   <= 8'd0;
      line_index <= 13'd0;
      line_input <= 1'b0;
      line_time  <= 8'd0;
      line_delay <= 2'd0;
      tail_count <= '0;
    end else begin
      beat_col <= leaving.column;
      if (new_line) begin
        line_index <= stripe_first ? 13'd0 : line_index + 13'd1;
        line_input <= stripe_first || following_input;
        line_time  <= 8'd0;
      end else if (line_time != 8'hff) begin
        line_time  <= line_time + 8'd1;
      end
      if (leaving_valid && (leaving.column == 8'd0)) begin
        line_delay <= leaving.delay;
      end
      if (new_line && !stripe_first && following_last) begin
        tail_count <= TAIL_WIDTH'(FLUSH_TAIL + 1) - TAIL_WIDTH'(line_delay);
      end else if (tail_active && !tail_done) begin
        tail_count <= tail_count - 1'b1;
      end
    end
  end

  // The last flush line of H = 4092 is line 4096, which wraps to 0 here.
  assign line_number = line_index[11:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stripe_cancel <= 1'b0;
    end else begin
      stripe_cancel <= cancel;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(tap_match[0] && tap_match[1]) && !(tap_match[0] && tap_match[2]) && !(tap_match[1] && tap_match[2]));
      assert (!(flush_start && leaving_valid));
      assert (!new_line || (grid_phase == 2'd2));
      assert (!new_line || !line_open || (line_time >= 8'(LAST_COLUMN)));
    end
  end

endmodule
