// ============================================================================
// tnr_tb.sv : self-checking top-level testbench of tnr
// ============================================================================

`timescale 1ns/1ps

module tnr_tb;

  localparam int    CASE_COUNT             = 11;
  localparam string CASE_NAME [CASE_COUNT] = '{
    "workload",
    "gaps",
    "frame",
    "motion",
    "core_reset",
    "axil_reset",
    "errors",
    "cancel",
    "flush_drop",
    "cosited",
    "table"
  };

  // ==========================================================================
  // Limits and constants
  // ==========================================================================

  localparam int STIM_DEPTH      = 1 << 21;
  localparam int AXIL_DEPTH      = 1 << 14;
  localparam int EXPECT_DEPTH    = 1 << 21;
  localparam int LINE_DEPTH      = 1 << 14;
  localparam int WIDTH           = 192;
  localparam int ROWS_AHEAD      = 5;
  localparam int DRAIN_CYCLES    = 3000;
  localparam int IDLE_CYCLES     = 200;
  localparam int RESET_CYCLES    = 4;
  localparam int ERROR_LIMIT     = 10;
  localparam int HEIGHT_DEFAULT  = 2160;
  localparam int STRIPE_GAP      = 1017;

  // No beat of a cancelled stripe may leave later than 3 cycles after the
  // beat that cancels it (interface specification, section 3). The lists of
  // cut stripes are complete for any limit up to 43 cycles.
  localparam int CANCEL_LIMIT    = 3;

  localparam logic [47:0] STIM_EMPTY   = '1;
  localparam logic [79:0] AXIL_EMPTY   = '1;
  localparam logic [31:0] EXPECT_EMPTY = '1;

  localparam logic [3:0] OP_WRITE     = 4'd1;
  localparam logic [3:0] OP_READ      = 4'd2;
  localparam logic [3:0] OP_READ_RESP = 4'd3;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        axil_clk;
  logic        axil_rst_n;

  logic        pix_tvalid;
  logic [19:0] pix_tdata;
  logic        pix_tuser;
  logic        pix_tlast;
  logic        ref_tvalid;
  logic [19:0] ref_tdata;
  logic        ref_tuser;
  logic        ref_tlast;

  logic        out_tvalid;
  logic [19:0] out_tdata;
  logic        out_tuser;
  logic        out_tlast;

  logic        axil_awvalid;
  logic        axil_awready;
  logic [11:0] axil_awaddr;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [11:0] axil_araddr;
  logic        axil_rvalid;
  logic        axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;

  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  tnr dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .axil_clk     (axil_clk),
    .axil_rst_n   (axil_rst_n),
    .pix_tvalid   (pix_tvalid),
    .pix_tdata    (pix_tdata),
    .pix_tuser    (pix_tuser),
    .pix_tlast    (pix_tlast),
    .ref_tvalid   (ref_tvalid),
    .ref_tdata    (ref_tdata),
    .ref_tuser    (ref_tuser),
    .ref_tlast    (ref_tlast),
    .out_tvalid   (out_tvalid),
    .out_tdata    (out_tdata),
    .out_tuser    (out_tuser),
    .out_tlast    (out_tlast),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name;
  string       case_directory;
  real         period_ns;
  real         high_ns;
  real         low_ns;
  real         drive_ns;
  logic        loaded;
  int          cycle;
  int          error_count;
  string       first_error;

  logic [31:0] count_memory     [3];
  logic [47:0] stim_memory      [STIM_DEPTH];
  logic [79:0] axil_memory      [AXIL_DEPTH];
  logic [31:0] expect_memory    [EXPECT_DEPTH];
  logic        expect_row_start [EXPECT_DEPTH];

  int          stim_count;
  int          axil_count;
  int          expect_count;
  int          last_normal;
  logic        timing_checked;

  task automatic fail(input string reason);
    string line;
    line = $sformatf("cycle %0d: %s", cycle, reason);
    $display("BENCH FAIL %s", line);
    if (error_count == 0) begin
      first_error = line;
    end
    error_count = error_count + 1;
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopped after %0d errors, first at %s", error_count, first_error);
      $finish;
    end
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  function automatic string case_problem();
    logic known;
    int   row_end;

    known = 1'b0;
    foreach (CASE_NAME[i]) begin
      if (CASE_NAME[i] == test_name) begin
        known = 1'b1;
      end
    end
    if (!known) begin
      return $sformatf("unknown case '%s' (give +test=NAME)", test_name);
    end
    if (period_ns < 0.1 || period_ns > 100.0) begin
      return $sformatf("clock period %f ns out of range", period_ns);
    end

    case_directory = {"tests/cases/", test_name, "/"};
    foreach (count_memory[i]) begin
      count_memory[i] = '1;
    end
    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim_memory[i] = STIM_EMPTY;
    end
    for (int i = 0; i < AXIL_DEPTH; i++) begin
      axil_memory[i] = AXIL_EMPTY;
    end
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expect_memory[i] = EXPECT_EMPTY;
    end
    $readmemh({case_directory, "count.hex"}, count_memory);
    $readmemh({case_directory, "stim.hex"}, stim_memory);
    $readmemh({case_directory, "axil.hex"}, axil_memory);
    $readmemh({case_directory, "expect.hex"}, expect_memory);

    // every file is held to its count, so that a missing or short file fails
    if (count_memory[0] == '1 || count_memory[1] == '1 || count_memory[2] == '1) begin
      return {case_directory, "count.hex is missing or short"};
    end
    stim_count   = int'(count_memory[0]);
    axil_count   = int'(count_memory[1]);
    expect_count = int'(count_memory[2]);
    if (stim_count < 1 || stim_count >= STIM_DEPTH) begin
      return $sformatf("stim count %0d outside 1..%0d", stim_count, STIM_DEPTH - 1);
    end
    if (axil_count < 0 || axil_count >= AXIL_DEPTH) begin
      return $sformatf("AXI4-Lite operation count %0d outside 0..%0d", axil_count, AXIL_DEPTH - 1);
    end
    if (expect_count < 0 || expect_count >= EXPECT_DEPTH) begin
      return $sformatf("expected beat count %0d outside 0..%0d", expect_count, EXPECT_DEPTH - 1);
    end
    if (stim_memory[stim_count - 1] == STIM_EMPTY || stim_memory[stim_count] != STIM_EMPTY) begin
      return $sformatf("%sstim.hex does not hold exactly %0d lines", case_directory, stim_count);
    end
    if ((axil_count > 0 && axil_memory[axil_count - 1] == AXIL_EMPTY) || axil_memory[axil_count] != AXIL_EMPTY) begin
      return $sformatf("%saxil.hex does not hold exactly %0d lines", case_directory, axil_count);
    end
    if ((expect_count > 0 && expect_memory[expect_count - 1] == EXPECT_EMPTY) || expect_memory[expect_count] != EXPECT_EMPTY) begin
      return $sformatf("%sexpect.hex does not hold exactly %0d lines", case_directory, expect_count);
    end
    for (int i = 0; i < axil_count; i++) begin
      if (!(axil_memory[i][55:52] inside {OP_WRITE, OP_READ, OP_READ_RESP})) begin
        return $sformatf("axil.hex line %0d has unknown operation %0d", i, axil_memory[i][55:52]);
      end
    end

    // row starts: 191 beats before each tlast, after a partial row, and at tuser
    row_end = -1;
    for (int i = 0; i < expect_count; i++) begin
      expect_row_start[i] = expect_memory[i][21];
    end
    for (int i = 0; i < expect_count; i++) begin
      if (expect_memory[i][20]) begin
        expect_row_start[row_end + 1] = 1'b1;
        if (i - (WIDTH - 1) > row_end) begin
          expect_row_start[i - (WIDTH - 1)] = 1'b1;
        end
        row_end = i;
      end
    end
    if (row_end + 1 < expect_count) begin
      expect_row_start[row_end + 1] = 1'b1;
    end
    return "";
  endfunction

  initial begin : load_case
    string problem;
    loaded       = 1'b0;
    error_count  = 0;
    first_error  = "";
    stim_count   = 0;
    axil_count   = 0;
    expect_count = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    problem = case_problem();
    if (problem != "") begin
      $display("BENCH FAIL %s", problem);
      $finish;
    end else begin

      // latency is paired line by line only in runs without cut lines or a second core reset
      last_normal    = -1;
      timing_checked = 1'b1;
      for (int i = 0; i < expect_count; i++) begin
        if (expect_memory[i][23:22] == 2'd0) begin
          last_normal = i;
        end else begin
          timing_checked = 1'b0;
        end
      end
      for (int i = 1; i < stim_count; i++) begin
        if (stim_memory[i][47] == 1'b0 && stim_memory[i - 1][47] == 1'b1) begin
          timing_checked = 1'b0;
        end
      end

      high_ns  = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
      low_ns   = period_ns - high_ns;
      drive_ns = real'($rtoi(period_ns * 100.0 + 0.5)) / 1000.0;
      $display("BENCH case %s: %0d stim cycles, %0d AXI4-Lite operations, %0d expected beats, clk %0.3f ns",
               test_name, stim_count, axil_count, expect_count, period_ns);
      loaded = 1'b1;
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // cycle is set before each clk rise, so every process woken by the edge
  // reads the number of that edge
  initial begin : clocks
    clk      = 1'b0;
    axil_clk = 1'b0;
    cycle    = -1;
    wait (loaded);
    #(high_ns);
    forever begin
      cycle    = cycle + 1;
      clk      = 1'b1;
      axil_clk = ~axil_clk;
      #(high_ns);
      clk = 1'b0;
      #(low_ns);
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic        stim_done;
  logic [47:0] stim_word;

  initial begin : drive_inputs
    stim_done  = 1'b0;
    rst_n      = 1'b0;
    axil_rst_n = 1'b0;
    pix_tvalid = 1'b0;
    pix_tdata  = '0;
    pix_tuser  = 1'b0;
    pix_tlast  = 1'b0;
    ref_tvalid = 1'b0;
    ref_tdata  = '0;
    ref_tuser  = 1'b0;
    ref_tlast  = 1'b0;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = '0;
    wait (loaded);

    forever begin
      @(posedge clk);
      #(drive_ns);
      if (cycle < stim_count) begin
        stim_word  = stim_memory[cycle];
        rst_n      = stim_word[47];
        axil_rst_n = stim_word[46];
        pix_tvalid = stim_word[45];
        pix_tuser  = stim_word[44];
        pix_tlast  = stim_word[43];
        pix_tdata  = stim_word[42:23];
        ref_tvalid = stim_word[22];
        ref_tuser  = stim_word[21];
        ref_tlast  = stim_word[20];
        ref_tdata  = stim_word[19:0];
      end else begin
        pix_tvalid = 1'b0;
        pix_tuser  = 1'b0;
        pix_tlast  = 1'b0;
        ref_tvalid = 1'b0;
        ref_tuser  = 1'b0;
        ref_tlast  = 1'b0;
        stim_done  = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  // An output is judged only once its reset has been held long enough to pass
  // the two-stage synchronizer and act on the logic behind it.
  int   core_reset_edges;
  int   axil_reset_edges;
  logic core_armed;
  logic axil_armed;

  initial begin
    core_reset_edges = 0;
    core_armed       = 1'b0;
    axil_reset_edges = 0;
    axil_armed       = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
    end else begin
      core_reset_edges <= 0;
    end
    if (core_reset_edges >= RESET_CYCLES) begin
      core_armed <= 1'b1;
    end
  end

  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      axil_reset_edges <= axil_reset_edges + 1;
    end else begin
      axil_reset_edges <= 0;
    end
    if (axil_reset_edges >= RESET_CYCLES) begin
      axil_armed <= 1'b1;
    end
  end

  // ==========================================================================
  // HEIGHT as written
  // ==========================================================================

  // The bench follows the HEIGHT register through its own writes, so that
  // output rows can be paired with input lines for the latency figure.
  int height_written;

  initial begin
    height_written = HEIGHT_DEFAULT;
  end

  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      height_written <= HEIGHT_DEFAULT;
    end
  end

  task automatic note_height_write(input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] value;
    int          height;
    value = 32'(height_written);
    if (strobe[0]) begin
      value[7:0] = data[7:0];
    end
    if (strobe[1]) begin
      value[15:8] = data[15:8];
    end
    height = int'(value[11:2]) * 4;
    if (height < 4) begin
      height = 4;
    end
    height_written = height;
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  int   axil_done_count;
  logic axil_done;
  int   axil_operation;
  logic write_open;
  logic read_open;

  task automatic check_response(input int index, input logic [1:0] resp, input logic [31:0] data);
    logic [79:0] operation;
    operation = axil_memory[index];
    if (resp != operation[35:34]) begin
      fail($sformatf("AXI4-Lite operation %0d at 0x%03h: response %0d, expected %0d",
                     index, operation[47:36], resp, operation[35:34]));
    end
    if (operation[55:52] == OP_READ && data != operation[31:0]) begin
      fail($sformatf("AXI4-Lite operation %0d at 0x%03h: read data 0x%08h, expected 0x%08h",
                     index, operation[47:36], data, operation[31:0]));
    end
    if (operation[55:52] == OP_WRITE && operation[47:38] == 10'h001 && resp == 2'b00) begin
      note_height_write(operation[31:0], operation[51:48]);
    end
  endtask

  // channel timing
  // A positive skew presents W that many axil_clk cycles before AW, and a
  // negative one AW before W. The first write of a run leads with W, since a
  // write data ready left high by reset shows only when W comes alone.
  function automatic int write_skew(input int number);
    case (number % 7)
      0:       return 1;
      1:       return -1;
      2:       return 0;
      3:       return 2;
      4:       return -3;
      5:       return 3;
      default: return -2;
    endcase
  endfunction

  // cycles a response waits for ready
  function automatic int response_hold(input int index);
    return index % 4;
  endfunction

  // A write and the read after it with the same start cycle are presented
  // together, so that the slave's rule of the write first is exercised. The
  // read joins only once AW and W are both up, because a slave may rightly
  // take a read ahead of a half-presented write. Address and data lines
  // carry the complement of the payload while their valid is low, so that a
  // slave sampling them outside the handshake takes a wrong value.
  initial begin : axil_master
    int          index;
    int          write_index;
    int          read_index;
    int          write_number;
    int          earliest;
    int          skew;
    int          step;
    int          address_step;
    int          data_step;
    int          read_step;
    int          write_hold;
    int          read_hold;
    int          write_waited;
    int          read_waited;
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic [11:0] read_address;
    logic        reset_low;
    logic        address_done;
    logic        data_done;
    logic        write_done;
    logic        read_address_done;
    logic        read_done;
    logic        abandoned;

    write_address   = '0;
    write_data      = '0;
    write_strobe    = '0;
    read_address    = '0;
    axil_awvalid    = 1'b0;
    axil_awaddr     = '1;
    axil_wvalid     = 1'b0;
    axil_wdata      = '1;
    axil_wstrb      = '1;
    axil_bready     = 1'b0;
    axil_arvalid    = 1'b0;
    axil_araddr     = '1;
    axil_rready     = 1'b0;
    axil_done_count = 0;
    axil_done       = 1'b0;
    axil_operation  = 0;
    write_open      = 1'b0;
    read_open       = 1'b0;
    wait (loaded);

    @(posedge axil_clk);
    reset_low = !axil_rst_n;
    #(drive_ns);

    index        = 0;
    write_number = 0;
    while (index < axil_count) begin
      write_index = -1;
      read_index  = -1;
      if (axil_memory[index][55:52] == OP_WRITE) begin
        write_index = index;
        if (index + 1 < axil_count && axil_memory[index + 1][55:52] != OP_WRITE
            && axil_memory[index + 1][79:56] == axil_memory[index][79:56]) begin
          read_index = index + 1;
        end
      end else begin
        read_index = index;
      end
      earliest = int'(axil_memory[index][79:56]);

      // start right after the edge that ends the previous operation
      while (cycle < earliest || reset_low) begin
        @(posedge axil_clk);
        reset_low = !axil_rst_n;
        #(drive_ns);
      end

      // timing of this operation
      address_done      = write_index < 0;
      data_done         = write_index < 0;
      write_done        = write_index < 0;
      read_address_done = read_index < 0;
      read_done         = read_index < 0;
      abandoned         = 1'b0;
      address_step      = 0;
      data_step         = 0;
      read_step         = 0;
      write_hold        = 0;
      read_hold         = 0;
      write_waited      = 0;
      read_waited       = 0;
      if (write_index >= 0) begin
        skew          = write_skew(write_number);
        address_step  = skew > 0 ? skew : 0;
        data_step     = skew < 0 ? -skew : 0;
        write_hold    = response_hold(write_index);
        write_address = axil_memory[write_index][47:36];
        write_data    = axil_memory[write_index][31:0];
        write_strobe  = axil_memory[write_index][51:48];
        write_number  = write_number + 1;
      end
      if (read_index >= 0) begin
        read_step    = address_step > data_step ? address_step : data_step;
        read_hold    = response_hold(read_index);
        read_address = axil_memory[read_index][47:36];
      end
      axil_operation = index;

      step = 0;
      forever begin

        // requests and response ready
        axil_awvalid = !address_done && !abandoned && step >= address_step;
        axil_awaddr  = axil_awvalid ? write_address : ~write_address;
        axil_wvalid  = !data_done && !abandoned && step >= data_step;
        axil_wdata   = axil_wvalid ? write_data : ~write_data;
        axil_wstrb   = axil_wvalid ? write_strobe : ~write_strobe;
        axil_arvalid = !read_address_done && !abandoned && step >= read_step;
        axil_araddr  = axil_arvalid ? read_address : ~read_address;
        axil_bready  = !write_done && !abandoned && write_waited >= write_hold;
        axil_rready  = !read_done && !abandoned && read_waited >= read_hold;
        write_open   = !write_done && !abandoned;
        read_open    = !read_done && !abandoned;
        if ((write_done && read_done) || abandoned) begin
          break;
        end

        // responses, then the handshakes of the same edge
        @(posedge axil_clk);
        reset_low = !axil_rst_n;
        if (reset_low) begin
          abandoned = 1'b1;
        end else begin
          if (!write_done && axil_bvalid && axil_bready && address_done && data_done) begin
            write_done = 1'b1;
            check_response(write_index, axil_bresp, '0);
          end
          if (!read_done && axil_rvalid && axil_rready && read_address_done) begin
            read_done = 1'b1;
            check_response(read_index, axil_rresp, axil_rdata);
          end
          if (axil_bvalid && !axil_bready) begin
            write_waited = write_waited + 1;
          end
          if (axil_rvalid && !axil_rready) begin
            read_waited = read_waited + 1;
          end
          if (axil_awvalid && axil_awready) begin
            address_done = 1'b1;
          end
          if (axil_wvalid && axil_wready) begin
            data_done = 1'b1;
          end
          if (axil_arvalid && axil_arready) begin
            read_address_done = 1'b1;
          end
        end
        #(drive_ns);
        step = step + 1;
      end

      if (abandoned) begin
        $display("BENCH note: AXI4-Lite operation %0d cut by an AXI4-Lite reset", index);
      end
      index           = read_index > index ? read_index + 1 : index + 1;
      axil_done_count = index;
    end
    axil_done = 1'b1;
  end

  // ==========================================================================
  // AXI4-Lite protocol checks
  // ==========================================================================

  // Every channel, the master's as well as the slave's, holds valid until
  // ready with a stable payload. A write takes exactly one address and one
  // data handshake, in either order, before its response, and a read one
  // address handshake before its data.
  localparam int CHANNEL_COUNT = 5;

  logic        channel_waiting [CHANNEL_COUNT];
  logic [63:0] channel_payload [CHANNEL_COUNT];
  int          address_handshakes;
  int          data_handshakes;
  int          read_handshakes;

  initial begin
    foreach (channel_waiting[i]) begin
      channel_waiting[i] = 1'b0;
      channel_payload[i] = '0;
    end
    address_handshakes = 0;
    data_handshakes    = 0;
    read_handshakes    = 0;
  end

  task automatic check_channel(input int channel, input string name, input logic valid, input logic ready,
                               input logic [63:0] payload);
    if (channel_waiting[channel] && !valid) begin
      fail($sformatf("AXI4-Lite %s valid fell before ready (operation %0d)", name, axil_operation));
    end
    if (channel_waiting[channel] && valid && payload != channel_payload[channel]) begin
      fail($sformatf("AXI4-Lite %s payload changed while valid waited (operation %0d)", name, axil_operation));
    end
    channel_waiting[channel] = valid && !ready;
    channel_payload[channel] = payload;
  endtask

  always @(posedge axil_clk) begin : axil_checks
    logic address_taken;
    logic data_taken;
    logic read_taken;

    address_taken = axil_awvalid && axil_awready;
    data_taken    = axil_wvalid && axil_wready;
    read_taken    = axil_arvalid && axil_arready;
    if (!axil_rst_n) begin
      foreach (channel_waiting[i]) begin
        channel_waiting[i] = 1'b0;
      end
      address_handshakes <= 0;
      data_handshakes    <= 0;
      read_handshakes    <= 0;
      if (axil_reset_edges >= RESET_CYCLES && (axil_awready || axil_wready || axil_arready)) begin
        fail("AXI4-Lite ready while the slave is held in reset");
      end
      if (axil_reset_edges >= RESET_CYCLES && (axil_bvalid || axil_rvalid)) begin
        fail("AXI4-Lite response valid while the slave is held in reset");
      end
    end else if (axil_armed) begin

      // valid held until ready, payload stable
      check_channel(0, "AW", axil_awvalid, axil_awready, 64'(axil_awaddr));
      check_channel(1, "W",  axil_wvalid,  axil_wready,  64'({axil_wstrb, axil_wdata}));
      check_channel(2, "AR", axil_arvalid, axil_arready, 64'(axil_araddr));
      check_channel(3, "B",  axil_bvalid,  axil_bready,  64'(axil_bresp));
      check_channel(4, "R",  axil_rvalid,  axil_rready,  64'({axil_rresp, axil_rdata}));

      // one handshake of each request per operation
      if ((address_taken || data_taken) && !write_open) begin
        fail("AXI4-Lite write address or data handshake outside a write operation");
      end
      if (address_taken && address_handshakes > 0) begin
        fail($sformatf("AXI4-Lite second write address handshake in operation %0d", axil_operation));
      end
      if (data_taken && data_handshakes > 0) begin
        fail($sformatf("AXI4-Lite second write data handshake in operation %0d", axil_operation));
      end
      if (read_taken && !read_open) begin
        fail("AXI4-Lite read address handshake outside a read operation");
      end
      if (read_taken && read_handshakes > 0) begin
        fail($sformatf("AXI4-Lite second read address handshake in operation %0d", axil_operation));
      end

      // no response without its requests
      if (axil_bvalid && (address_handshakes != 1 || data_handshakes != 1)) begin
        fail($sformatf("AXI4-Lite write response after %0d address and %0d data handshakes (operation %0d)",
                       address_handshakes, data_handshakes, axil_operation));
      end
      if (axil_rvalid && read_handshakes != 1) begin
        fail($sformatf("AXI4-Lite read response after %0d address handshakes (operation %0d)",
                       read_handshakes, axil_operation));
      end

      if ((axil_bvalid && axil_bready) || !write_open) begin
        address_handshakes <= 0;
        data_handshakes    <= 0;
      end else begin
        address_handshakes <= address_handshakes + (address_taken ? 1 : 0);
        data_handshakes    <= data_handshakes + (data_taken ? 1 : 0);
      end
      if ((axil_rvalid && axil_rready) || !read_open) begin
        read_handshakes <= 0;
      end else begin
        read_handshakes <= read_handshakes + (read_taken ? 1 : 0);
      end
    end
  end

  // ==========================================================================
  // Input line record
  // ==========================================================================

  // Input lines are counted into stripes by the rules of the ports: a beat
  // with tuser starts a stripe, and so does the line after H lines. A length,
  // gap or step error cancels the stripe and the record waits for tuser. A
  // line in the flush is known to be dropped only when the output of the
  // stripe before it ends, so that is settled on the output side. For the
  // white-box checks a stripe without tuser is also marked dropped when it
  // begins less than STRIPE_GAP cycles after the last beat before it.
  int   line_start     [LINE_DEPTH];
  int   line_stripe    [LINE_DEPTH];
  int   line_row       [LINE_DEPTH];
  int   stripe_first   [LINE_DEPTH];
  int   stripe_height  [LINE_DEPTH];
  logic stripe_framed  [LINE_DEPTH];
  logic stripe_cancel  [LINE_DEPTH];
  logic stripe_dropped [LINE_DEPTH];
  int   cancel_cycles  [$];
  int   input_lines;
  int   input_stripes;
  int   input_row;
  int   input_position;
  int   input_release;
  logic input_waiting;

  initial begin
    input_lines    = 0;
    input_stripes  = 0;
    input_row      = 0;
    input_position = 0;
    input_release  = 0;
    input_waiting  = 1'b1;
  end

  task automatic cancel_input_stripe();
    if (!input_waiting && input_stripes > 0 && input_stripes <= LINE_DEPTH) begin
      stripe_cancel[input_stripes - 1] = 1'b1;
      if (!stripe_dropped[input_stripes - 1]) begin
        cancel_cycles.push_back(cycle - 1);
      end
    end
    input_waiting  = 1'b1;
    input_position = 0;
  endtask

  always @(posedge clk) begin : record_lines
    logic beat;
    logic in_step;
    logic stripe_start;

    beat    = pix_tvalid || ref_tvalid;
    in_step = pix_tvalid == ref_tvalid && pix_tuser == ref_tuser && pix_tlast == ref_tlast;
    if (!loaded || cycle < 1 || cycle > stim_count) begin
      input_release = 0;
    end else if (!rst_n || input_release < 2) begin
      input_release = rst_n ? input_release + 1 : 0;
      input_waiting  = 1'b1;
      input_position = 0;
    end else if (beat && !in_step) begin
      cancel_input_stripe();
    end else if (beat && (pix_tuser || !input_waiting)) begin

      // line and stripe starts, a frame start also ending a flush
      if (pix_tuser) begin
        if (input_position != 0) begin
          cancel_input_stripe();
        end
        input_position = 0;
        cancel_cycles.push_back(cycle - 1);
      end
      if (input_position == 0) begin
        stripe_start = pix_tuser || input_stripes == 0 || input_row >= stripe_height[input_stripes - 1];
        if (stripe_start && input_stripes < LINE_DEPTH) begin
          stripe_first[input_stripes]   = input_lines;
          stripe_height[input_stripes]  = height_written;
          stripe_framed[input_stripes]  = pix_tuser;
          stripe_cancel[input_stripes]  = 1'b0;
          stripe_dropped[input_stripes] = !pix_tuser && input_stripes > 0
                                          && (stripe_dropped[input_stripes - 1]
                                              || cycle - 1 < line_start[input_lines - 1] + WIDTH - 1 + STRIPE_GAP);
        end
        if (stripe_start) begin
          input_stripes = input_stripes + 1;
          input_row     = 0;
          input_waiting = 1'b0;
        end
        if (input_lines < LINE_DEPTH) begin
          line_start[input_lines]  = cycle - 1;
          line_stripe[input_lines] = input_stripes - 1;
          line_row[input_lines]    = input_row;
        end
        input_lines = input_lines + 1;
        input_row   = input_row + 1;
      end

      // line length
      if (pix_tlast != (input_position == WIDTH - 1)) begin
        cancel_input_stripe();
      end else begin
        input_position = pix_tlast ? 0 : input_position + 1;
      end
    end else if (!beat && input_position != 0) begin
      cancel_input_stripe();
    end
  end

  // The output stripe after one that ended at end_cycle is the next input
  // stripe that was not cancelled. One that began by the end of that output
  // fell in the flush, so the design dropped it and waits for tuser.
  function automatic int next_output_stripe(input int stripe, input int end_cycle);
    int next;
    logic dropped;
    next    = stripe + 1;
    dropped = 1'b0;
    while (next < input_stripes && next < LINE_DEPTH) begin
      if (!stripe_framed[next] && line_start[stripe_first[next]] <= end_cycle) begin
        dropped = 1'b1;
      end
      if (stripe_framed[next]) begin
        dropped = 1'b0;
      end
      if (stripe_cancel[next] || dropped) begin
        next = next + 1;
      end else begin
        break;
      end
    end
    return next;
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================

  int   expect_index;
  int   beats_seen;
  int   cut_count;
  logic cut_pending;
  int   output_position;
  int   idle_cycles;
  int   output_stripe;
  int   output_row;
  int   stripe_end_cycle;
  int   latency;
  int   latency_lines;
  int   block_row_cycle;
  int   block_row_beats;
  int   steady_cycles;
  int   steady_beats;
  int   tail_cancel;
  int   tail_beats;
  int   tail_most_beats;
  int   tail_most_cycles;
  int   tail_cancels;

  function automatic string beat_text(input logic tuser, input logic tlast, input logic [19:0] data);
    return $sformatf("tuser %0d tlast %0d Y %0d C %0d", tuser, tlast, data[9:0], data[19:10]);
  endfunction

  // Beats of a cancelled stripe (kind 1) may stop after any prefix, and the
  // output then goes on with a later stripe, which starts a row. After a cut
  // the next beat is matched with the first row start of kind 1 that equals
  // it, or else with the next beat of kind 0.
  function automatic int resume_index(input int index, input logic [21:0] seen);
    int next;
    next = index;
    while (next < expect_count && expect_memory[next][23:22] != 2'd0) begin
      if (expect_row_start[next] && expect_memory[next][21:0] == seen) begin
        return next;
      end
      next = next + 1;
    end
    return next;
  endfunction

  initial begin
    expect_index    = 0;
    beats_seen      = 0;
    cut_count       = 0;
    cut_pending     = 1'b0;
    output_position = 0;
    idle_cycles     = 0;
    output_stripe    = -1;
    output_row       = 0;
    stripe_end_cycle = -1;
    latency         = -1;
    latency_lines   = 0;
    block_row_cycle = -1;
    block_row_beats = 0;
    steady_cycles   = 0;
    steady_beats    = 0;
    tail_cancel      = -1;
    tail_beats       = 0;
    tail_most_beats  = 0;
    tail_most_cycles = 0;
    tail_cancels     = 0;
  end

  // Latest cancel before a beat whose stripe began earlier. A stripe that
  // begins at or after the cancel cannot send its first row within
  // ROWS_AHEAD lines, so until then every beat is of a cancelled stripe.
  function automatic int cancel_before(input int beat_cycle);
    int latest;
    latest = -1;
    foreach (cancel_cycles[i]) begin
      if (cancel_cycles[i] < beat_cycle && cancel_cycles[i] > latest) begin
        latest = cancel_cycles[i];
      end
    end
    if (latest < 0) begin
      return -1;
    end
    for (int s = 0; s < input_stripes && s < LINE_DEPTH; s++) begin
      if (!stripe_dropped[s] && line_start[stripe_first[s]] >= latest
          && line_start[stripe_first[s]] + ROWS_AHEAD * WIDTH <= beat_cycle) begin
        return -1;
      end
    end
    return latest;
  endfunction

  always @(posedge clk) begin : monitor
    logic [31:0] expected;
    logic [21:0] seen;
    int          beat_cycle;
    logic        mapped;

    beat_cycle = cycle - 1;
    seen       = {out_tuser, out_tlast, out_tdata};
    if (core_armed && core_reset_edges >= RESET_CYCLES && out_tvalid) begin
      fail("output beat while the core is held in reset");
    end

    if (core_armed && out_tvalid) begin
      int cancelled_at;
      idle_cycles = 0;
      beats_seen  = beats_seen + 1;

      // beats of a cancelled stripe after the beat that cancelled it
      cancelled_at = cancel_before(beat_cycle);
      if (cancelled_at >= 0) begin
        if (cancelled_at != tail_cancel) begin
          tail_cancel  = cancelled_at;
          tail_beats   = 0;
          tail_cancels = tail_cancels + 1;
        end
        tail_beats = tail_beats + 1;
        if (tail_beats > tail_most_beats) begin
          tail_most_beats = tail_beats;
        end
        if (beat_cycle - cancelled_at > tail_most_cycles) begin
          tail_most_cycles = beat_cycle - cancelled_at;
        end
        if (beat_cycle - cancelled_at > CANCEL_LIMIT) begin
          fail($sformatf("output beat (%s) of a stripe cancelled %0d cycles before, in cycle %0d",
                         beat_text(out_tuser, out_tlast, out_tdata), beat_cycle - cancelled_at, cancelled_at));
        end
      end

      // A stripe whose output line was cut sends no further beat. Every cancel
      // and reset makes the block wait for tuser, so the next beat to leave is
      // the first of a stripe that began with tuser.
      if (cut_pending && !out_tuser) begin
        fail($sformatf("output beat (%s) after a cut line that starts no stripe with out_tuser",
                       beat_text(out_tuser, out_tlast, out_tdata)));
      end

      // compare with the expected beat, skipping the rest of a cut line
      if (expect_index < expect_count && expect_memory[expect_index][23:22] == 2'd1
          && (cut_pending || expect_memory[expect_index][21:0] != seen)) begin
        expect_index    = resume_index(expect_index, seen);
        output_position = 0;
        cut_count       = cut_count + (cut_pending ? 0 : 1);
      end
      cut_pending = 1'b0;
      if (expect_index >= expect_count) begin
        fail($sformatf("extra output beat (%s) after all %0d expected beats", beat_text(out_tuser, out_tlast, out_tdata), expect_count));
      end else begin
        expected = expect_memory[expect_index];
        if (expected[21:0] != seen) begin
          fail($sformatf("output beat %0d: got %s, expected %s", expect_index,
                         beat_text(out_tuser, out_tlast, out_tdata),
                         beat_text(expected[21], expected[20], expected[19:0])));
        end
      end
      expect_index = expect_index + 1;

      // line framing
      if (out_tlast != (output_position == WIDTH - 1)) begin
        fail($sformatf("out_tlast %0d on beat %0d of an output line", out_tlast, output_position));
      end

      // latency and steady throughput, by stripe row
      if (output_position == 0 && output_row == 0) begin
        output_stripe   = next_output_stripe(output_stripe, stripe_end_cycle);
        block_row_cycle = -1;
      end
      mapped = output_stripe >= 0 && output_stripe < input_stripes && output_stripe < LINE_DEPTH;
      if (output_position == 0 && timing_checked && !mapped) begin
        fail($sformatf("output line with no input stripe to pair it with (stripe %0d)", output_stripe));
      end
      if (output_position == 0 && timing_checked && mapped) begin
        if (output_row % 4 == 0) begin
          if (block_row_cycle >= 0) begin
            steady_cycles = steady_cycles + beat_cycle - block_row_cycle;
            steady_beats  = steady_beats + block_row_beats;
          end
          block_row_cycle = beat_cycle;
          block_row_beats = 0;
        end
        if (output_row + ROWS_AHEAD < stripe_height[output_stripe]) begin
          int line;
          line = stripe_first[output_stripe] + output_row + ROWS_AHEAD;
          if (line < input_lines && line < LINE_DEPTH) begin
            if (latency < 0) begin
              latency = beat_cycle - line_start[line];
            end else if (beat_cycle - line_start[line] != latency) begin
              fail($sformatf("latency of stripe %0d row %0d is %0d cycles, earlier rows %0d", output_stripe,
                             output_row, beat_cycle - line_start[line], latency));
            end
            latency_lines = latency_lines + 1;
          end else begin
            fail($sformatf("output row %0d of stripe %0d before its input line", output_row, output_stripe));
          end
        end
      end
`ifdef TNR_WHITE_BOX
      if (timing_checked && mapped) begin
        pair_blend_read(output_row, output_position, beat_cycle);
      end
`endif
      block_row_beats = block_row_beats + 1;

      if (output_position == WIDTH - 1 || out_tlast) begin
        output_position = 0;
        output_row      = output_row + 1;
        if (mapped && output_row >= stripe_height[output_stripe]) begin
          output_row       = 0;
          stripe_end_cycle = beat_cycle;
        end
      end else begin
        output_position = output_position + 1;
      end

    end else if (core_armed) begin
      idle_cycles = idle_cycles + 1;

      // a gap ends a line only where the expected beats may be cut
      if (output_position != 0) begin
        if (expect_index < expect_count && expect_memory[expect_index][23:22] == 2'd1) begin
          cut_pending = 1'b1;
          cut_count   = cut_count + 1;
        end else begin
          fail($sformatf("gap after beat %0d of an output line", output_position - 1));
        end
        output_position = 0;
      end
    end
  end

`ifdef TNR_WHITE_BOX

  // ==========================================================================
  // White-box checks
  // ==========================================================================

  // These checks name nets inside dut and are built only with TNR_WHITE_BOX,
  // which tb/run.sh defines. Sign-off builds the bench without it, since its
  // rules forbid a bench that reaches inside the design and its netlists
  // lack these names.
  localparam int SEARCH_FIRST  = 12;
  localparam int SEARCH_CYCLES = 204;
  localparam int SEARCH_LEAD   = 3;
  localparam int CANCEL_LAST   = 8;
  localparam int FLUSH_SEARCH  = 2 * WIDTH;

  typedef struct {
    int start;
    int window;
  } search_run_t;

  search_run_t search_runs [$];
  logic [3:0]  reset_history;
  logic        white_box_armed;
  int          armed_cycles;
  int          grid_origin;
  int          lines_planned;
  int          run_end;
  int          search_run_count;
  int          search_run_cancels;
  int          search_cycle_count;
  logic [2:0]  read_history;
  logic [8:0]  vector_previous;
  int          vector_holds;
  int          fifo_most;

  initial begin
    search_runs.delete();
    reset_history      = '1;
    white_box_armed    = 1'b0;
    armed_cycles       = 0;
    grid_origin        = 0;
    lines_planned      = 0;
    run_end            = -1;
    search_run_count   = 0;
    search_run_cancels = 0;
    search_cycle_count = 0;
    read_history       = '0;
    vector_previous    = '0;
    vector_holds       = 0;
    fifo_most          = 0;
  end

  // first grid cycle at least SEARCH_LEAD cycles after a first beat
  function automatic int line_start_on_grid(input int beat_cycle);
    int earliest;
    earliest = beat_cycle + SEARCH_LEAD;
    return earliest + ((grid_origin - earliest) % 3 + 3) % 3;
  endfunction

  function automatic logic cancelled_within(input int first, input int last);
    foreach (cancel_cycles[i]) begin
      if (cancel_cycles[i] >= first && cancel_cycles[i] <= last) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // search runs of the lines recorded since the last call
  task automatic plan_search_runs();
    int stripe;
    int start;
    while (lines_planned < input_lines && lines_planned < LINE_DEPTH) begin
      stripe = line_stripe[lines_planned];
      start  = line_start_on_grid(line_start[lines_planned]);
      if (!stripe_dropped[stripe]) begin
        if (line_row[lines_planned] >= ROWS_AHEAD && line_row[lines_planned] % 4 == 1) begin
          search_runs.push_back('{start, line_start[lines_planned]});
        end
        if (line_row[lines_planned] == stripe_height[stripe] - 1) begin
          search_runs.push_back('{start + FLUSH_SEARCH, line_start[lines_planned]});
        end
      end
      lines_planned = lines_planned + 1;
    end
  endtask

  // Each check runs in the high phase of clk. The gated clock is then high
  // exactly when its gate was enabled in the cycle before.
  task automatic check_white_box(input int now);
    int          previous;
    logic        reset_before;
    logic        expected;
    logic [8:0]  vector;
    int          fifo_count;
    search_run_t kept [$];

    previous      = now - 1;
    reset_history = {reset_history[2:0], rst_n};
    reset_before  = !reset_history[3];
    if (reset_before) begin
      white_box_armed = 1'b1;
    end
    if (reset_history[2] && !reset_history[3]) begin
      grid_origin = now;
    end
    plan_search_runs();

    // search clock
    if (reset_before) begin
      search_runs.delete();
      run_end = -1;
    end
    foreach (search_runs[i]) begin
      if (search_runs[i].start + SEARCH_FIRST == previous) begin
        if (!cancelled_within(search_runs[i].window, search_runs[i].start + CANCEL_LAST)) begin
          run_end          = previous + SEARCH_CYCLES - 1;
          search_run_count = search_run_count + 1;
        end else begin
          search_run_cancels = search_run_cancels + 1;
        end
      end else if (search_runs[i].start + SEARCH_FIRST > previous) begin
        kept.push_back(search_runs[i]);
      end
    end
    search_runs = kept;
    expected    = reset_before || previous <= run_end;
    if (white_box_armed && dut.search_clk !== expected) begin
      if (expected) begin
        fail($sformatf("search clock stopped in cycle %0d, inside a search run or core reset", previous));
      end else begin
        fail($sformatf("search clock ran in cycle %0d, outside every search run and core reset", previous));
      end
    end
    if (white_box_armed && dut.search_clk) begin
      search_cycle_count = search_cycle_count + 1;
    end

    // vector store: the read registers load only after a read
    vector       = {dut.u_mv_store.read_dx, dut.u_mv_store.read_dy, dut.u_mv_store.read_flag};
    read_history = {read_history[1:0], dut.u_mv_store.read_enable};
    if (armed_cycles > 2 && !read_history[2]) begin
      if (vector !== vector_previous) begin
        fail($sformatf("vector read registers changed from 0x%03h to 0x%03h in cycle %0d, with no read in cycle %0d",
                       vector_previous, vector, now, now - 2));
      end
      vector_holds = vector_holds + 1;
    end
    vector_previous = vector;

    // reference write FIFO: one entry at most
    fifo_count = int'(dut.u_ref_buffer.fifo_count);
    if (white_box_armed && fifo_count > 1) begin
      fail($sformatf("reference write FIFO holds %0d entries in cycle %0d", fifo_count, now));
    end
    if (white_box_armed && fifo_count > fifo_most) begin
      fifo_most = fifo_count;
    end
    if (white_box_armed) begin
      armed_cycles = armed_cycles + 1;
    end

    record_blend_reads(now);
  endtask

  // ==========================================================================
  // Blend read latency
  // ==========================================================================

  // Each blend read of the current buffer is kept by row tag and word until
  // the three pixels of that word reach the output port register. A read
  // counts in the cycle in which its enable and address are presented to the
  // SRAM, and the line delay is taken at word 0, because the next line's start
  // changes it while the tail of the blend reads is still running.
  localparam int TAG_COUNT  = 16;
  localparam int WORD_COUNT = WIDTH / 3;

  int         blend_read_cycle [TAG_COUNT][WORD_COUNT];
  logic [1:0] blend_read_delay [TAG_COUNT][WORD_COUNT];
  logic [2:0] blend_read_taken [TAG_COUNT][WORD_COUNT];
  logic [1:0] blend_delay;
  int         blend_read_count;
  int         blend_pixel_count;
  int         blend_latency_min;
  int         blend_latency_max;
  int         cell_min   [3][3];
  int         cell_max   [3][3];
  int         cell_count [3][3];

  initial begin
    foreach (blend_read_taken[i, j]) begin
      blend_read_taken[i][j] = '1;
    end
    foreach (cell_count[i, j]) begin
      cell_min[i][j]   = 0;
      cell_max[i][j]   = 0;
      cell_count[i][j] = 0;
    end
    blend_delay       = '0;
    blend_read_count  = 0;
    blend_pixel_count = 0;
    blend_latency_min = 0;
    blend_latency_max = 0;
  end

  task automatic record_blend_reads(input int now);
    logic [3:0] tag;
    logic [5:0] word;
    logic [7:0] address;

    if (!rst_n) begin
      foreach (blend_read_taken[i, j]) begin
        blend_read_taken[i][j] = '1;
      end
      return;
    end
    tag     = dut.u_cur_buffer.blend_row;
    word    = dut.u_cur_buffer.blend_word;
    address = {tag[2:1], word};
    for (int s = 0; s < 2; s++) begin
      if (dut.u_cur_buffer.blend_reads[s]) begin
        if (dut.u_cur_buffer.sram_enable[s] !== 1'b1 || dut.u_cur_buffer.writes[s] !== 1'b0
            || dut.u_cur_buffer.sram_address[s] !== address) begin
          fail($sformatf("blend read of row tag %0d word %0d not presented to SRAM %0d in cycle %0d",
                         tag, word, s, now));
        end
        if (word == 6'd0) begin
          blend_delay = dut.u_input.line_delay;
        end
        blend_read_cycle[tag][word] = now;
        blend_read_delay[tag][word] = blend_delay;
        blend_read_taken[tag][word] = '0;
        blend_read_count            = blend_read_count + 1;
      end
    end
  endtask

  // called by the output monitor for every pixel of a paired output line
  task automatic pair_blend_read(input int row, input int column, input int now);
    int tag;
    int word;
    int position;
    int delay;
    int cycles;

    tag      = row % TAG_COUNT;
    word     = column / 3;
    position = column % 3;
    if (blend_read_taken[tag][word][position]) begin
      fail($sformatf("output pixel %0d of row %0d has no blend read of word %0d (row tag %0d) paired to it",
                     column, row, word, tag));
      return;
    end
    blend_read_taken[tag][word][position] = 1'b1;
    delay  = int'(blend_read_delay[tag][word]);
    cycles = now - blend_read_cycle[tag][word];

    if (blend_pixel_count == 0 || cycles < blend_latency_min) begin
      blend_latency_min = cycles;
    end
    if (blend_pixel_count == 0 || cycles > blend_latency_max) begin
      blend_latency_max = cycles;
    end
    if (cell_count[position][delay] == 0 || cycles < cell_min[position][delay]) begin
      cell_min[position][delay] = cycles;
    end
    if (cell_count[position][delay] == 0 || cycles > cell_max[position][delay]) begin
      cell_max[position][delay] = cycles;
    end
    cell_count[position][delay] = cell_count[position][delay] + 1;
    blend_pixel_count           = blend_pixel_count + 1;
  endtask

  // One value per pixel position and line delay counts as fixed. The table
  // goes to every log, the figures only to those of the workload and of the
  // gaps case, which between them reach every position and delay.
  task automatic report_blend_latency();
    logic fixed;

    fixed = 1'b1;
    foreach (cell_count[p, d]) begin
      if (cell_count[p][d] > 0 && cell_min[p][d] != cell_max[p][d]) begin
        fixed = 1'b0;
      end
    end
    $display("BENCH blend latency: %0d blend reads, %0d output pixels paired, %0d to %0d cycles, %s",
             blend_read_count, blend_pixel_count, blend_latency_min, blend_latency_max,
             fixed ? "fixed by position and delay" : "not fixed");
    foreach (cell_count[p, d]) begin
      if (cell_count[p][d] > 0) begin
        $display("- position %0d, delay %0d: %0d to %0d cycles over %0d pixels",
                 p, d, cell_min[p][d], cell_max[p][d], cell_count[p][d]);
      end
    end
    if (test_name != "workload" && test_name != "gaps") begin
      return;
    end

    if (blend_pixel_count == 0) begin
      fail("no output pixel was paired with its blend read");
      return;
    end
    $display("FIGURE blend_latency_max %0d", blend_latency_max);
    $display("FIGURE blend_latency_min %0d", blend_latency_min);
    $display("FIGURE blend_latency_fixed %0d", fixed);
    foreach (cell_count[p, d]) begin
      if (cell_count[p][d] > 0) begin
        $display("FIGURE blend_latency_p%0d_d%0d %0d", p, d, cell_max[p][d]);
      end
    end
  endtask

  initial begin : white_box
    wait (loaded);
    forever begin
      @(posedge clk);
      #(high_ns / 2.0);
      check_white_box(cycle);
    end
  end

  task automatic report_white_box();
    if (!white_box_armed) begin
      fail("the white-box checks never saw the core reset");
    end
    $display("BENCH white-box: %0d search runs, %0d cancelled before the run, %0d search clock cycles, %0d vector holds, reference FIFO at most %0d",
             search_run_count, search_run_cancels, search_cycle_count, vector_holds, fifo_most);
    report_blend_latency();
  endtask

`endif

  // ==========================================================================
  // End of run
  // ==========================================================================

  initial begin : finish_run
    int drain;
    wait (loaded);
    wait (stim_done);

    drain = 0;
    while (drain < DRAIN_CYCLES && !(axil_done && expect_index > last_normal
                                    && (expect_index >= expect_count || idle_cycles >= IDLE_CYCLES))) begin
      @(posedge clk);
      drain = drain + 1;
    end
    repeat (IDLE_CYCLES) @(posedge clk);

    if (!core_armed) begin
      fail("the core reset was never held long enough to act");
    end
    if (expect_index <= last_normal) begin
      fail($sformatf("output stopped at expected beat %0d of %0d", expect_index, expect_count));
    end
    if (axil_count > 0 && !axil_armed) begin
      fail("the AXI4-Lite reset was never held long enough to act");
    end
    if (!axil_done) begin
      fail($sformatf("AXI4-Lite operation %0d of %0d did not complete (%0d write address, %0d write data and %0d read address handshakes)",
                     axil_done_count, axil_count, address_handshakes, data_handshakes, read_handshakes));
    end

    if (test_name == "workload") begin
      if (latency < 0 || latency_lines == 0) begin
        fail("no output row was paired with its input line for the latency");
      end else begin
        $display("FIGURE latency_cycles %0d", latency);
      end
      if (steady_cycles == 0) begin
        fail("no whole block row was seen for the throughput");
      end else begin
        $display("FIGURE pixels_per_cycle %0.4f", real'(steady_beats) / real'(steady_cycles));
      end
    end

    $display("BENCH cancel tail: %0d cancels followed by output, at most %0d beats and %0d cycles after the cancelling beat",
             tail_cancels, tail_most_beats, tail_most_cycles);

`ifdef TNR_WHITE_BOX
    report_white_box();
`else
    $display("BENCH note: white-box checks not built (TNR_WHITE_BOX not defined)");
`endif
    $display("BENCH %s: %0d output beats, %0d cut lines, %0d of %0d AXI4-Lite operations, %0d latency rows at %0d cycles, %0d cycles",
             test_name, beats_seen, cut_count, axil_done_count, axil_count, latency_lines, latency, cycle);
    if (error_count > 0) begin
      $display("BENCH FAIL %0d errors, first at %s", error_count, first_error);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin : watchdog
    wait (loaded);
    #(period_ns * real'(stim_count + DRAIN_CYCLES + 4 * IDLE_CYCLES));
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
