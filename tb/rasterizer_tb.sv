// ==============================================================
// rasterizer_tb.sv  self-checking testbench of the rasterizer
// ==============================================================

`timescale 1ns/1ps

module rasterizer_tb;

  // ============================================================
  // Register map and field masks
  // ============================================================

  localparam [31:0] REG_ID            = 32'h00;
  localparam [31:0] REG_ACQ_CONFIG    = 32'h04;
  localparam [31:0] REG_SCALE         = 32'h08;
  localparam [31:0] REG_HOLDOFF       = 32'h0C;
  localparam [31:0] REG_DRAIN_CONFIG  = 32'h10;
  localparam [31:0] REG_COMMAND       = 32'h14;
  localparam [31:0] REG_STATUS        = 32'h18;
  localparam [31:0] REG_RECORD_COUNT  = 32'h1C;
  localparam [31:0] REG_FRAME_RECORDS = 32'h20;

  localparam [31:0] ID_VALUE          = 32'h52415731;
  localparam [31:0] IDCODE_VALUE      = 32'h10524001;

  localparam [31:0] MASK_ACQ_CONFIG   = 32'h0001FF07;
  localparam [31:0] MASK_SCALE        = 32'h0000FFFF;
  localparam [31:0] MASK_HOLDOFF      = 32'hFFFFFFFF;
  localparam [31:0] MASK_DRAIN_CONFIG = 32'h000000F1;

  localparam [31:0] COMMAND_SINGLE    = 32'h1;
  localparam [31:0] COMMAND_DRAIN     = 32'h2;

  localparam [31:0] STATUS_READY      = 32'h001;
  localparam [31:0] STATUS_BUSY       = 32'h002;
  localparam [31:0] STATUS_CAPTURING  = 32'h004;
  localparam [31:0] STATUS_DRAWING    = 32'h008;
  localparam [31:0] STATUS_DRAIN_PEND = 32'h010;
  localparam [31:0] STATUS_DRAINING   = 32'h020;
  localparam [31:0] STATUS_BIST       = 32'h040;
  localparam [31:0] STATUS_CANCELLED  = 32'h100;

  localparam [3:0]  IR_IDCODE         = 4'b0001;
  localparam [3:0]  IR_MBIST          = 4'b1000;
  localparam [3:0]  IR_BYPASS         = 4'b1111;

  localparam int    FRAME_WORDS       = 8192;
  localparam int    MAX_CASE_WORDS    = 65536;

  // March time of a 1024-word bank and the window in which DONE may first be seen
  localparam int    MARCH_CYCLES         = 10300;
  localparam int    MARCH_EARLIEST       = 9800;
  localparam int    MARCH_LATEST         = 11500;

  // March time of a 256-word capture RAM, and the cycles after START at which a march is cut
  localparam int    CAPTURE_MARCH_CYCLES = 2600;
  localparam int    CUT_MARCH_CYCLES     = 300;

  // Records of one increment each that take a counter past 4096
  localparam int    LONG_RUN_RECORDS     = 4100;

  // ============================================================
  // Ports and design
  // ============================================================

  reg         clk_smp;
  reg         rst_smp_n;
  reg  [63:0] adc_sample;
  reg         adc_trigger;
  wire [63:0] readout_data;
  wire        readout_valid;
  reg         readout_ready;

  reg         hclk;
  reg         hresetn;
  reg         ahb_hsel;
  reg  [31:0] ahb_haddr;
  reg  [1:0]  ahb_htrans;
  reg         ahb_hwrite;
  reg  [2:0]  ahb_hsize;
  reg  [2:0]  ahb_hburst;
  reg  [3:0]  ahb_hprot;
  reg  [31:0] ahb_hwdata;
  wire        ahb_hready;
  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;

  reg         tck;
  reg         trst_n;
  reg         tms;
  reg         tdi;
  wire        tdo;
  wire        tdo_enable;
  reg         test_mode;
  reg         scan_en;
  reg  [7:0]  scan_in;
  wire [7:0]  scan_out;

  // Another slave's wait state pulls the shared ready low
  reg         other_slave_wait;
  assign ahb_hready = ahb_hreadyout & ~other_slave_wait;

  rasterizer dut (
    .clk_smp       (clk_smp),
    .rst_smp_n     (rst_smp_n),
    .adc_sample    (adc_sample),
    .adc_trigger   (adc_trigger),
    .readout_data  (readout_data),
    .readout_valid (readout_valid),
    .readout_ready (readout_ready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_enable    (tdo_enable),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ============================================================
  // Run control and clocks
  // ============================================================

  string   test_name;
  int      seed;
  int      edge_shift;
  int      errors;
  real     smp_period;
  real     hclk_period;
  real     tck_period;
  longint  smp_cycle;
  longint  hclk_cycle;

  initial begin
    errors      = 0;
    seed        = 1;
    smp_period  = 10.0;
    hclk_period = 20.0;
    tck_period  = 50.0;
    test_name   = "workload";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    // Moves the first-edge checks of the resets run by this many edges, to show that they fail
    if (!$value$plusargs("edge_shift=%d", edge_shift))
      edge_shift = 0;
    if (!$value$plusargs("period_ns=%f", smp_period))
      smp_period = 10.0;
  end

  // Phases differ so that no two clock edges of different domains meet
  initial begin
    clk_smp = 1'b0;
    #(0.1);
    forever #(smp_period / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    hclk = 1'b0;
    #(3.3);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  initial begin
    tck = 1'b0;
    #(7.1);
    forever #(tck_period / 2.0) tck = ~tck;
  end

  initial smp_cycle = 0;
  always @(posedge clk_smp) smp_cycle <= smp_cycle + 1;

  initial hclk_cycle = 0;
  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

  function automatic void fail(string text);
    errors = errors + 1;
    if (errors <= 60)
      $display("ERROR %0t ns [%s]: %s", $time, test_name, text);
  endfunction

  task automatic finish_run();
    $display("RESULT %s errors %0d cycles %0d", test_name, errors, smp_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 5000.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog expired after %0.0f us", limit_us));
    finish_run();
  end

  // ============================================================
  // Pseudo-random numbers
  // ============================================================

  int unsigned random_state;
  int unsigned ready_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // ============================================================
  // Sample source
  // ============================================================

  bit [64:0] stream_queue[$];
  longint    stream_taken;
  bit [63:0] periodic_word;
  bit        periodic_on;
  bit [63:0] idle_word;

  initial begin
    periodic_on  = 1'b0;
    idle_word    = 64'h8080_8080_8080_8080;
    stream_taken = 0;
  end

  // Every input changes on the falling edge, away from the sampling edge
  always @(negedge clk_smp) begin
    if (stream_queue.size() > 0) begin
      {adc_trigger, adc_sample} = stream_queue.pop_front();
      stream_taken = stream_taken + 1;
    end else if (periodic_on) begin
      adc_sample  = periodic_word;
      adc_trigger = 1'b1;
    end else begin
      adc_sample  = idle_word;
      adc_trigger = 1'b0;
    end
  end

  task automatic smp_wait(int cycles);
    repeat (cycles) @(negedge clk_smp);
  endtask

  task automatic stream_wait_empty();
    while (stream_queue.size() > 0)
      @(negedge clk_smp);
  endtask

  // ============================================================
  // Readout driver and monitor
  // ============================================================

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  int        ready_mode;
  int        ready_low_left;
  bit [63:0] readout_log[$];
  longint    readout_time[$];
  int        readout_allowed;
  bit        readout_hold_pending;
  bit [63:0] readout_hold_data;
  bit        readout_relax;
  bit        readout_quiet;

  initial begin
    ready_mode           = READY_HIGH;
    ready_low_left       = 0;
    readout_allowed      = 0;
    readout_hold_pending = 1'b0;
    readout_relax        = 1'b0;
    readout_quiet        = 1'b0;
    ready_state          = 32'h2545F491;
  end

  function automatic int unsigned ready_random();
    ready_state = ready_state ^ (ready_state << 13);
    ready_state = ready_state ^ (ready_state >> 17);
    ready_state = ready_state ^ (ready_state << 5);
    return ready_state;
  endfunction

  always @(negedge clk_smp) begin
    case (ready_mode)
      READY_HIGH: readout_ready = 1'b1;
      READY_LOW:  readout_ready = 1'b0;
      default: begin
        if (ready_low_left > 0) begin
          ready_low_left = ready_low_left - 1;
          readout_ready  = 1'b0;
        end else if (ready_random() % 64 == 0) begin
          ready_low_left = 1 + int'(ready_random() % 40);
          readout_ready  = 1'b0;
        end else begin
          readout_ready = (ready_random() % 100) < 65;
        end
      end
    endcase
  end

  always @(posedge clk_smp) begin
    if (!rst_smp_n) begin
      if (readout_valid && smp_cycle > 1)
        fail("readout_valid is 1 during rst_smp_n");
      readout_hold_pending <= 1'b0;
    end else begin
      if (readout_quiet && readout_valid)
        fail("readout_valid is 1 before the clear sweep has ended");
      if (readout_hold_pending && !readout_relax) begin
        if (!readout_valid)
          fail("readout_valid fell before its word was transferred");
        else if (readout_data != readout_hold_data)
          fail("readout_data changed before its word was transferred");
      end
      if (readout_valid && readout_ready) begin
        readout_log.push_back(readout_data);
        readout_time.push_back(smp_cycle);
        if (readout_log.size() > readout_allowed)
          fail($sformatf("readout word %0d outside any drain", readout_log.size()));
      end
      readout_hold_pending <= readout_valid && !readout_ready;
      readout_hold_data    <= readout_data;
    end
  end

  // ============================================================
  // AHB-Lite master
  // ============================================================

  int        ahb_count;
  bit [31:0] ahb_addr_list[64];
  bit        ahb_write_list[64];
  bit [31:0] ahb_wdata_list[64];
  bit [31:0] ahb_rdata_list[64];
  int        ahb_wait_list[64];
  bit        ahb_busy;
  bit        ahb_ignore_results;
  bit        ahb_abort;

  initial begin
    ahb_hsel           = 1'b0;
    ahb_haddr          = 32'h0;
    ahb_htrans         = 2'b00;
    ahb_hwrite         = 1'b0;
    ahb_hsize          = 3'b010;
    ahb_hburst         = 3'b000;
    ahb_hprot          = 4'b0011;
    ahb_hwdata         = 32'h0;
    other_slave_wait   = 1'b0;
    ahb_busy           = 1'b0;
    ahb_ignore_results = 1'b0;
    ahb_abort          = 1'b0;
  end

  always @(posedge hclk) begin
    if (ahb_hresp !== 1'b0)
      fail("ahb_hresp is not OKAY");
    if (!hresetn && hclk_cycle > 1 && ahb_hreadyout !== 1'b1)
      fail("ahb_hreadyout is 0 during hresetn");
  end

  // Runs the listed transfers back to back, each address phase in the previous data phase.
  // With at_once the first address phase is driven at the call, which must fall on a falling edge of hclk.
  task automatic ahb_run(bit at_once = 1'b0);
    int next;
    int data;
    while (ahb_busy)
      @(negedge hclk);
    ahb_busy = 1'b1;
    next = 0;
    data = -1;
    if (!at_once)
      @(negedge hclk);
    while ((next < ahb_count || data >= 0) && !ahb_abort) begin
      if (next < ahb_count) begin
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr  = ahb_addr_list[next];
        ahb_hwrite = ahb_write_list[next];
      end else begin
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
      if (data >= 0 && ahb_write_list[data])
        ahb_hwdata = ahb_wdata_list[data];
      #(hclk_period / 2.0 - 1.0);
      if (ahb_hreadyout) begin
        if (data >= 0)
          ahb_rdata_list[data] = ahb_hrdata;
        if (next < ahb_count) begin
          data = next;
          ahb_wait_list[data] = 0;
          next = next + 1;
        end else begin
          data = -1;
        end
      end else if (data >= 0) begin
        ahb_wait_list[data] = ahb_wait_list[data] + 1;
        if (!ahb_write_list[data] && !ahb_ignore_results)
          fail($sformatf("read of 0x%02h held with a wait state", ahb_addr_list[data]));
      end
      @(negedge hclk);
    end
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_busy   = 1'b0;
  endtask

  task automatic ahb_write(bit [31:0] address, bit [31:0] value);
    while (ahb_busy)
      @(negedge hclk);
    ahb_count         = 1;
    ahb_addr_list[0]  = address;
    ahb_write_list[0] = 1'b1;
    ahb_wdata_list[0] = value;
    ahb_run();
  endtask

  task automatic ahb_read(bit [31:0] address, output bit [31:0] value);
    while (ahb_busy)
      @(negedge hclk);
    ahb_count         = 1;
    ahb_addr_list[0]  = address;
    ahb_write_list[0] = 1'b0;
    ahb_run();
    value = ahb_rdata_list[0];
  endtask

  task automatic expect_register(bit [31:0] address, bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] got;
    ahb_read(address, got);
    if ((got & mask) != (value & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, got, value, mask));
  endtask

  // Polls STATUS until the masked bits match
  task automatic wait_status(bit [31:0] mask, bit [31:0] value, int timeout_cycles, string what);
    bit [31:0] status;
    longint    start;
    start = smp_cycle;
    forever begin
      ahb_read(REG_STATUS, status);
      if ((status & mask) == value)
        return;
      if (smp_cycle - start > timeout_cycles) begin
        fail($sformatf("%s: STATUS 0x%03h never matched 0x%03h under 0x%03h", what, status, value, mask));
        return;
      end
    end
  endtask

  task automatic read_record_count(output int count);
    bit [31:0] value;
    ahb_read(REG_RECORD_COUNT, value);
    count = int'(value[15:0]);
  endtask

  task automatic wait_record_count(int target, int timeout_cycles, string what);
    int     count;
    longint start;
    start = smp_cycle;
    forever begin
      read_record_count(count);
      if (((count - target) & 16'hFFFF) < 16'h8000)
        return;
      if (smp_cycle - start > timeout_cycles) begin
        fail($sformatf("%s: RECORD_COUNT %0d never reached %0d", what, count, target));
        return;
      end
    end
  endtask

  // ============================================================
  // TAP master
  // ============================================================

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    #(tck_period / 2.0 - 1.0);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(int cycles);
    bit unused;
    repeat (cycles) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset_by_tms();
    bit unused;
    repeat (6) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_shift_ir(bit [3:0] instruction, output bit [3:0] captured);
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, instruction[i], captured[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_shift_dr(int length, bit [31:0] data_in, output bit [31:0] data_out);
    bit unused;
    data_out = 32'h0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(bit [3:0] instruction);
    bit [3:0] captured;
    tap_shift_ir(instruction, captured);
    if (captured[1:0] != 2'b01)
      fail($sformatf("Capture-IR loads %b, the low bits must be 01", captured));
  endtask

  task automatic check_idcode(string what);
    bit [31:0] code;
    tap_shift_dr(32, 32'h0, code);
    if (code != IDCODE_VALUE)
      fail($sformatf("%s: IDCODE reads 0x%08h", what, code));
  endtask

  // ============================================================
  // TAP monitor
  // ============================================================

  localparam [3:0] TAP_EXIT2_DR         = 4'h0;
  localparam [3:0] TAP_EXIT1_DR         = 4'h1;
  localparam [3:0] TAP_SHIFT_DR         = 4'h2;
  localparam [3:0] TAP_PAUSE_DR         = 4'h3;
  localparam [3:0] TAP_SELECT_IR        = 4'h4;
  localparam [3:0] TAP_UPDATE_DR        = 4'h5;
  localparam [3:0] TAP_CAPTURE_DR       = 4'h6;
  localparam [3:0] TAP_SELECT_DR        = 4'h7;
  localparam [3:0] TAP_EXIT2_IR         = 4'h8;
  localparam [3:0] TAP_EXIT1_IR         = 4'h9;
  localparam [3:0] TAP_SHIFT_IR         = 4'hA;
  localparam [3:0] TAP_PAUSE_IR         = 4'hB;
  localparam [3:0] TAP_RUN_TEST_IDLE    = 4'hC;
  localparam [3:0] TAP_UPDATE_IR        = 4'hD;
  localparam [3:0] TAP_CAPTURE_IR       = 4'hE;
  localparam [3:0] TAP_TEST_LOGIC_RESET = 4'hF;

  function automatic bit [3:0] tap_next(bit [3:0] state, bit tms_value);
    case (state)
      TAP_TEST_LOGIC_RESET: return tms_value ? TAP_TEST_LOGIC_RESET : TAP_RUN_TEST_IDLE;
      TAP_RUN_TEST_IDLE:    return tms_value ? TAP_SELECT_DR : TAP_RUN_TEST_IDLE;
      TAP_SELECT_DR:        return tms_value ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR:       return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:         return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:         return tms_value ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:         return tms_value ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:         return tms_value ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:        return tms_value ? TAP_SELECT_DR : TAP_RUN_TEST_IDLE;
      TAP_SELECT_IR:        return tms_value ? TAP_TEST_LOGIC_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR:       return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:         return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:         return tms_value ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:         return tms_value ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:         return tms_value ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:              return tms_value ? TAP_SELECT_DR : TAP_RUN_TEST_IDLE;
    endcase
  endfunction

  // Expected TAP state from the pins. The TAP ignores the first two rising
  // edges of tck after trst_n rises, unless test_mode bypasses its synchronizer.
  bit [3:0]  tap_state;
  int        tap_release_edges;
  bit        tap_enable_expected;
  bit        tap_monitor_on;
  realtime   tap_falling_time;
  realtime   tap_reset_time;
  bit [15:0] tap_states_checked;

  initial begin
    tap_state           = TAP_TEST_LOGIC_RESET;
    tap_release_edges   = 0;
    tap_enable_expected = 1'b0;
    tap_monitor_on      = 1'b0;
    tap_falling_time    = -1.0;
    tap_reset_time      = -1.0;
    tap_states_checked  = 16'h0;
  end

  always @(negedge trst_n) begin
    tap_state           = TAP_TEST_LOGIC_RESET;
    tap_release_edges   = 0;
    tap_enable_expected = 1'b0;
    tap_reset_time      = $realtime;
    tap_monitor_on      = 1'b1;
  end

  always @(posedge tck) begin
    if (tap_monitor_on) begin
      if (tdo_enable !== tap_enable_expected)
        fail($sformatf("tdo_enable is %b in TAP state %h, expected %b", tdo_enable, tap_state, tap_enable_expected));
      if (!tdo_enable && tdo !== 1'b0)
        fail($sformatf("tdo is %b with tdo_enable low in TAP state %h", tdo, tap_state));
      tap_states_checked[tap_state] = 1'b1;
    end
    if (!trst_n)
      tap_state = TAP_TEST_LOGIC_RESET;
    else if (tap_release_edges < 2 && !test_mode)
      tap_release_edges = tap_release_edges + 1;
    else
      tap_state = tap_next(tap_state, tms);
  end

  always @(negedge tck) begin
    tap_falling_time = $realtime;
    if (trst_n)
      tap_enable_expected = (tap_state == TAP_SHIFT_IR) || (tap_state == TAP_SHIFT_DR);
  end

  // Both outputs change only on a falling edge of tck or at the assertion of trst_n
  always @(tdo_enable) begin
    if (tap_monitor_on && $realtime != tap_falling_time && $realtime != tap_reset_time)
      fail($sformatf("tdo_enable changed to %b away from a falling edge of tck", tdo_enable));
  end

  always @(tdo) begin
    if (tap_monitor_on && $realtime != tap_falling_time && $realtime != tap_reset_time)
      fail($sformatf("tdo changed to %b away from a falling edge of tck", tdo));
  end

  // MBIST control in, status out
  task automatic mbist_access(bit enable, bit start, output bit [23:0] status);
    bit [31:0] shifted;
    tap_shift_dr(24, {30'h0, start, enable}, shifted);
    status = shifted[23:0];
  endtask

  // ============================================================
  // Bank monitor
  // ============================================================

  // The bank model counts each access in bank_reads and bank_writes and adds
  // bank_stuck_bits to its fault word, all indexed 4P + b
  localparam int BANKS      = 16;
  localparam int BANK_WORDS = 1024;

  longint      stripe_writes[BANKS];
  int unsigned reads_marked[BANKS];
  int unsigned writes_marked[BANKS];

  // Taken while no segment, drain or clear sweep is in flight
  function automatic void mark_bank_accesses();
    for (int k = 0; k < BANKS; k++) begin
      reads_marked[k]  = bank_reads[k];
      writes_marked[k] = bank_writes[k];
      stripe_writes[k] = 0;
    end
  endfunction

  // Each stripe writes back once to every bank of a nonempty mask, and each drain writes every word once
  function automatic void check_bank_accesses(int drains, string what);
    longint writes;
    longint reads;
    longint expected;
    int     wrong;
    wrong = 0;
    for (int k = 0; k < BANKS; k++) begin
      writes   = longint'(bank_writes[k] - writes_marked[k]);
      reads    = longint'(bank_reads[k] - reads_marked[k]);
      expected = stripe_writes[k] + longint'(drains) * BANK_WORDS;
      if (writes != expected || reads > writes) begin
        wrong = wrong + 1;
        if (wrong <= 4)
          fail($sformatf("%s: bank %0d of partition %0d took %0d writes and %0d reads, expected %0d writes",
                         what, k % 4, k / 4, writes, reads, expected));
      end
    end
  endfunction

  function automatic void check_no_bank_access(string what);
    for (int k = 0; k < BANKS; k++)
      if (bank_reads[k] != reads_marked[k] || bank_writes[k] != writes_marked[k])
        fail($sformatf("%s: bank %0d of partition %0d took %0d reads and %0d writes", what, k % 4, k / 4,
                       bank_reads[k] - reads_marked[k], bank_writes[k] - writes_marked[k]));
  endfunction

  // The clear sweep writes every word of every bank once and reads none
  function automatic void check_sweep_accesses(string what);
    for (int k = 0; k < BANKS; k++)
      if (bank_writes[k] - writes_marked[k] != BANK_WORDS || bank_reads[k] != reads_marked[k])
        fail($sformatf("%s: bank %0d of partition %0d took %0d writes and %0d reads, expected %0d writes alone",
                       what, k % 4, k / 4, bank_writes[k] - writes_marked[k], bank_reads[k] - reads_marked[k],
                       BANK_WORDS));
  endfunction

  int unsigned capture_reads_marked[4];
  int unsigned capture_writes_marked[4];

  function automatic void mark_capture_accesses();
    for (int k = 0; k < 4; k++) begin
      capture_reads_marked[k]  = capture_reads[k];
      capture_writes_marked[k] = capture_writes[k];
    end
  endfunction

  // Accesses of each capture RAM since the mark, against the expected counts
  function automatic void check_capture_accesses(int reads, int writes, string what);
    for (int k = 0; k < 4; k++)
      if (capture_reads[k] - capture_reads_marked[k] != reads || capture_writes[k] - capture_writes_marked[k] != writes)
        fail($sformatf("%s: capture RAM %0d took %0d reads and %0d writes, expected %0d and %0d", what, k,
                       capture_reads[k] - capture_reads_marked[k], capture_writes[k] - capture_writes_marked[k],
                       reads, writes));
  endfunction

  // ============================================================
  // Raster model
  // ============================================================

  int unsigned raster[256][128];
  int unsigned hits[256][128];
  bit [7:0]    codes[2048];
  bit [63:0]   record_words[$];
  int          model_records;
  int          model_frame_mark;
  int          frame_queue[$];

  // Scaled sample byte {off, row}
  function automatic bit [7:0] scale_sample(bit [7:0] sample, bit [7:0] offset, bit [7:0] gain);
    int difference;
    int product;
    int row;
    difference = int'(sample) - int'(offset);
    product    = difference * int'(gain);
    row        = product >>> 6;
    if (row < 0)
      return 8'h80;
    if (row > 127)
      return 8'hFF;
    return {1'b0, row[6:0]};
  endfunction

  // Smallest sample drawn on-screen at a row, for a scale that reaches it
  function automatic bit [7:0] sample_for_row(int row, bit [7:0] offset, bit [7:0] gain);
    for (int s = 0; s < 256; s++)
      if (scale_sample(s[7:0], offset, gain) == {1'b0, row[6:0]})
        return s[7:0];
    fail($sformatf("no sample reaches row %0d with offset %0d gain %0d", row, offset, gain));
    return 8'h00;
  endfunction

  function automatic void model_clear();
    for (int c = 0; c < 256; c++)
      for (int r = 0; r < 128; r++)
        raster[c][r] = 0;
  endfunction

  function automatic bit model_is_zero();
    for (int c = 0; c < 256; c++)
      for (int r = 0; r < 128; r++)
        if (raster[c][r] != 0)
          return 1'b0;
    return 1'b1;
  endfunction

  // Adds a record held in record_words, count times over
  function automatic void model_add_record(int spc, bit [7:0] offset, bit [7:0] gain, int count);
    int samples;
    int low;
    int high;
    int column;
    bit [7:0] first;
    bit [7:0] second;
    samples = 256 * spc;
    if (record_words.size() != 32 * spc)
      fail($sformatf("bench record holds %0d words for N=%0d", record_words.size(), spc));
    for (int c = 0; c < 256; c++)
      for (int r = 0; r < 128; r++)
        hits[c][r] = 0;
    for (int i = 0; i < samples; i++)
      codes[i] = scale_sample(record_words[i / 8][8 * (i % 8) +: 8], offset, gain);
    for (int i = 0; i < samples; i++) begin
      first  = codes[i];
      second = (i + 1 < samples) ? codes[i + 1] : codes[i];
      if (!(first[7] && second[7] && first[6:0] == second[6:0])) begin
        column = i / spc;
        low    = (first[6:0] < second[6:0]) ? first[6:0] : second[6:0];
        high   = (first[6:0] < second[6:0]) ? second[6:0] : first[6:0];
        for (int r = low; r <= high; r++)
          hits[column][r] = hits[column][r] + 1;
        for (int stripe = low / 8; stripe <= high / 8; stripe++)
          for (int b = 0; b < 4; b++)
            if (8 * stripe + 2 * b + 1 >= low && 8 * stripe + 2 * b <= high)
              stripe_writes[4 * (column % 4) + b] += count;
      end
    end
    for (int c = 0; c < 256; c++)
      for (int r = 0; r < 128; r++) begin
        longint total;
        total = longint'(raster[c][r]) + longint'(hits[c][r]) * count;
        raster[c][r] = (total > 65535) ? 65535 : int'(total);
      end
    model_records = model_records + count;
  endfunction

  // Counters of rows low to high in every column loaded through the bank models from the bench
  // raster. Only while no segment, drain or sweep is in flight.
  task automatic preload_raster(int low, int high);
    int count;
    int pair;
    count = 0;
    for (int c = 0; c < 256; c++)
      for (pair = low / 2; pair <= high / 2; pair++) begin
        bank_preload_slot[count]    = 4 * (c % 4) + pair % 4;
        bank_preload_address[count] = {6'(c / 4), 4'(pair / 4)};
        bank_preload_data[count]    = {raster[c][2 * pair + 1][15:0], raster[c][2 * pair][15:0]};
        count = count + 1;
      end
    bank_preload_count  = count;
    bank_preload_serial = bank_preload_serial + 1;
    smp_wait(2);
  endtask

  // The same rows loaded from 65535 and spread over the next 40 values down
  task automatic preload_counters(int low, int high, int salt);
    for (int c = 0; c < 256; c++)
      for (int r = low; r <= high; r++)
        raster[c][r] = 65535 - ((13 * c + 7 * r + salt) % 40);
    preload_raster(low, high);
  endtask

  function automatic bit [63:0] model_word(int index);
    int row;
    int group;
    row   = index % 128;
    group = index / 128;
    return {raster[4 * group + 3][row][15:0], raster[4 * group + 2][row][15:0],
            raster[4 * group + 1][row][15:0], raster[4 * group][row][15:0]};
  endfunction

  function automatic void model_drain(int mode, int shift);
    for (int c = 0; c < 256; c++)
      for (int r = 0; r < 128; r++)
        raster[c][r] = (mode == 0) ? 0 : (raster[c][r] >> shift);
  endfunction

  // ============================================================
  // Record builders
  // ============================================================

  function automatic bit [63:0] pack_word(bit [7:0] samples[8]);
    bit [63:0] word;
    for (int j = 0; j < 8; j++)
      word[8 * j +: 8] = samples[j];
    return word;
  endfunction

  // record_words from a sample array of 256N values
  bit [7:0] record_samples[2048];

  function automatic void build_record_from_samples(int spc);
    bit [7:0] group[8];
    record_words.delete();
    for (int k = 0; k < 32 * spc; k++) begin
      for (int j = 0; j < 8; j++)
        group[j] = record_samples[8 * k + j];
      record_words.push_back(pack_word(group));
    end
  endfunction

  function automatic void build_periodic_record(int spc);
    record_words.delete();
    for (int k = 0; k < 32 * spc; k++)
      record_words.push_back(periodic_word);
  endfunction

  // Random waveform: walks, jumps, flat runs and off-screen stretches
  function automatic void build_random_record(int spc);
    int value;
    int style;
    int left;
    value = random_range(0, 255);
    style = 0;
    left  = 0;
    for (int i = 0; i < 256 * spc; i++) begin
      if (left == 0) begin
        style = random_range(0, 5);
        left  = random_range(4, 96);
      end
      left = left - 1;
      case (style)
        0: value = value + random_range(-3, 3);
        1: value = value + random_range(-24, 24);
        2: value = random_range(0, 255);
        3: value = value;
        4: value = (random_range(0, 1) == 1) ? 0 : 255;
        default: value = value + random_range(-8, 8);
      endcase
      if (value < 0)
        value = 0;
      if (value > 255)
        value = 255;
      record_samples[i] = value[7:0];
    end
    build_record_from_samples(spc);
  endfunction

  // ============================================================
  // Configuration and records
  // ============================================================

  int        config_spc;
  int        config_pretrigger;
  bit [7:0]  config_offset;
  bit [7:0]  config_gain;
  int        config_holdoff;

  initial config_holdoff = 0;

  task automatic set_acquisition(int spc, int pretrigger, bit enable);
    config_spc        = spc;
    config_pretrigger = pretrigger;
    ahb_write(REG_ACQ_CONFIG, {15'h0, enable, pretrigger[7:0], 5'h0, 3'(spc - 1)});
  endtask

  task automatic set_scale(int offset, int gain);
    config_offset = offset[7:0];
    config_gain   = gain[7:0];
    ahb_write(REG_SCALE, {16'h0, gain[7:0], offset[7:0]});
  endtask

  function automatic int trigger_index();
    int words;
    words = 32 * config_spc;
    return (config_pretrigger < words - 1) ? config_pretrigger : words - 1;
  endfunction

  // One SINGLE record from record_words; with overlap the next capture may run while this one is drawn,
  // and a record that is not booked is added to the model later by its test
  task automatic capture_record(bit overlap, bit book, string what);
    int index;
    if (overlap)
      wait_status(STATUS_CAPTURING, 32'h0, 20000, {what, ": capture idle"});
    ahb_write(REG_COMMAND, COMMAND_SINGLE);
    wait_status(STATUS_CAPTURING, STATUS_CAPTURING, 40000, {what, ": capture start"});
    index = trigger_index();
    for (int k = 0; k < record_words.size(); k++)
      stream_queue.push_back({k == index, record_words[k]});
    stream_wait_empty();
    if (book)
      model_add_record(config_spc, config_offset, config_gain, 1);
    if (!overlap)
      wait_record_count(model_records, 40000, {what, ": record drawn"});
  endtask

  task automatic wait_all_drawn(string what);
    wait_record_count(model_records, 60000, what);
  endtask

  // ============================================================
  // Periodic acquisition
  // ============================================================

  int periodic_counted;

  task automatic start_periodic(bit [63:0] word, int spc, int pretrigger);
    periodic_word = word;
    periodic_on   = 1'b1;
    set_acquisition(spc, pretrigger, 1'b1);
  endtask

  // Stops continuous acquisition and books the records it drew
  task automatic stop_periodic(string what);
    int previous;
    int count;
    set_acquisition(config_spc, config_pretrigger, 1'b0);
    read_record_count(previous);
    forever begin
      smp_wait(200 + 3 * 64 * config_spc + 2 * config_holdoff);
      read_record_count(count);
      if (count == previous)
        break;
      previous = count;
    end
    wait_status(STATUS_CAPTURING | STATUS_DRAWING, 32'h0, 20000, {what, ": acquisition idle"});
    periodic_on = 1'b0;
    book_periodic(count, config_spc);
  endtask

  task automatic book_periodic(int count, int spc);
    int extra;
    extra = (count - model_records) & 16'hFFFF;
    build_periodic_record(spc);
    model_add_record(spc, config_offset, config_gain, extra);
    $display("INFO %s: %0d periodic records at N=%0d", test_name, extra, spc);
  endtask

  // Steady-state cycles per record from RECORD_COUNT
  task automatic measure_record_cycles(int warm_up, int span, output real cycles);
    int     count;
    int     first;
    longint first_time;
    wait_record_count(model_records + warm_up, 80000, "throughput warm-up");
    read_record_count(first);
    forever begin
      read_record_count(count);
      if (count != first)
        break;
    end
    first      = count;
    first_time = smp_cycle;
    forever begin
      read_record_count(count);
      if (((count - first) & 16'hFFFF) >= span)
        break;
      if (smp_cycle - first_time > span * (600 * config_spc + 2 * config_holdoff)) begin
        fail("throughput measurement stalled");
        break;
      end
    end
    cycles = real'(smp_cycle - first_time) / real'((count - first) & 16'hFFFF);
  endtask

  // ============================================================
  // Drains
  // ============================================================

  bit [63:0] expected_words[FRAME_WORDS];
  int        drain_start;
  longint    drain_first_time;
  longint    drain_last_time;

  function automatic void expect_from_model();
    for (int w = 0; w < FRAME_WORDS; w++)
      expected_words[w] = model_word(w);
  endfunction

  // The frame of a drain holds the records since the previous drain, reset or BIST exit
  task automatic issue_drain();
    frame_queue.push_back(model_records - model_frame_mark);
    model_frame_mark = model_records;
    readout_allowed  = readout_allowed + FRAME_WORDS;
    ahb_write(REG_COMMAND, COMMAND_DRAIN);
  endtask

  task automatic collect_drain(int first_word, int timeout_cycles, string what);
    longint start;
    int     wrong;
    start = smp_cycle;
    while (readout_log.size() < first_word + FRAME_WORDS) begin
      @(negedge clk_smp);
      if (smp_cycle - start > timeout_cycles) begin
        fail($sformatf("%s: drain stopped after %0d of %0d words", what,
                       readout_log.size() - first_word, FRAME_WORDS));
        return;
      end
    end
    wrong = 0;
    for (int w = 0; w < FRAME_WORDS; w++)
      if (readout_log[first_word + w] != expected_words[w]) begin
        wrong = wrong + 1;
        if (wrong <= 6)
          fail($sformatf("%s: word %0d (row %0d, columns %0d..%0d) is %016h, expected %016h", what, w,
                         w % 128, 4 * (w / 128), 4 * (w / 128) + 3, readout_log[first_word + w],
                         expected_words[w]));
      end
    if (wrong > 0)
      fail($sformatf("%s: %0d of %0d words differ", what, wrong, FRAME_WORDS));
    drain_first_time = readout_time[first_word];
    drain_last_time  = readout_time[first_word + FRAME_WORDS - 1];
  endtask

  task automatic check_frame_records(string what);
    bit [31:0] value;
    int        expected;
    expected = frame_queue.pop_front();
    smp_wait(12);
    ahb_read(REG_FRAME_RECORDS, value);
    if (value[15:0] != expected[15:0])
      fail($sformatf("%s: FRAME_RECORDS reads %0d, expected %0d", what, value[15:0], expected));
  endtask

  // Drain of the model raster with mode and shift; records already booked form the frame
  task automatic drain_and_check(int mode, int shift, string what);
    ahb_write(REG_DRAIN_CONFIG, {24'h0, shift[3:0], 3'h0, mode[0]});
    expect_from_model();
    drain_start = readout_log.size();
    issue_drain();
    collect_drain(drain_start, 120000, what);
    model_drain(mode, shift);
    check_frame_records(what);
    wait_status(STATUS_DRAINING | STATUS_DRAIN_PEND, 32'h0, 4000, {what, ": drain end"});
  endtask

  // ============================================================
  // Resets
  // ============================================================

  // Resets fall after time zero so that every asynchronous reset sees its edge
  initial begin
    rst_smp_n     = 1'b1;
    hresetn       = 1'b1;
    trst_n        = 1'b1;
    #(0.05);
    rst_smp_n     = 1'b0;
    hresetn       = 1'b0;
    trst_n        = 1'b0;
  end

  initial begin
    readout_ready = 1'b1;
    adc_sample    = 64'h0;
    adc_trigger   = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 8'h0;
  end

  task automatic pulse_smp_reset(int cycles);
    @(negedge clk_smp);
    #(1.3);
    rst_smp_n = 1'b0;
    repeat (cycles) @(negedge clk_smp);
    rst_smp_n = 1'b1;
  endtask

  task automatic pulse_ahb_reset(int cycles);
    @(negedge hclk);
    #(2.7);
    hresetn = 1'b0;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic pulse_tap_reset(int cycles);
    @(negedge tck);
    #(4.1);
    trst_n = 1'b0;
    repeat (cycles) @(negedge tck);
    trst_n = 1'b1;
  endtask

  // clk_smp count at the last release of rst_smp_n, so that the next rising edge is edge 0
  longint smp_release_cycle;

  initial smp_release_cycle = 0;
  always @(posedge rst_smp_n) smp_release_cycle = smp_cycle;

  // Settles after a clk_smp reset: configuration resent and clear sweep done
  task automatic after_smp_reset(string what);
    // STATUS lags by three hclk cycles, so an earlier read can still show the state before the reset
    repeat (4) @(negedge hclk);
    model_clear();
    model_records    = 0;
    model_frame_mark = 0;
    frame_queue.delete();
    readout_allowed  = readout_log.size();
    readout_quiet    = 1'b1;
    wait_status(STATUS_READY | STATUS_BUSY, STATUS_READY, 4000, {what, ": ready after rst_smp_n"});
    readout_quiet    = 1'b0;
  endtask

  task automatic power_on();
    model_clear();
    model_records    = 0;
    model_frame_mark = 0;
    frame_queue.delete();
    config_spc       = 1;
    config_pretrigger = 0;
    config_offset    = 8'd0;
    config_gain      = 8'd32;
    readout_quiet    = 1'b1;
    random_state     = 32'h9E3779B9 ^ (seed * 32'h01000193);
    if (random_state == 0)
      random_state = 1;
    repeat (8) @(negedge clk_smp);
    repeat (4) @(negedge hclk);
    repeat (3) @(negedge tck);

    // A reset synchronizer that starts at 0 gives its reset net no falling edge, and a
    // register on a gated clock then keeps its start state. Each reset is released until
    // its synchronizers have filled, the partitions' included, and asserted again.
    fork
      begin @(negedge clk_smp); rst_smp_n = 1'b1; repeat (6) @(negedge clk_smp); rst_smp_n = 1'b0; end
      begin @(negedge hclk); hresetn = 1'b1; repeat (3) @(negedge hclk); hresetn = 1'b0; end
      begin @(negedge tck); trst_n = 1'b1; repeat (3) @(negedge tck); trst_n = 1'b0; end
    join
    // From here every register has been reset, and the macro models judge the BIST
    // enable timing.
    bank_checks_armed    = 1'b1;
    capture_checks_armed = 1'b1;
    repeat (8) @(negedge clk_smp);
    repeat (4) @(negedge hclk);
    repeat (3) @(negedge tck);

    fork
      begin @(negedge clk_smp); rst_smp_n = 1'b1; end
      begin @(negedge hclk); hresetn = 1'b1; end
      begin @(negedge tck); trst_n = 1'b1; end
    join
    wait_status(STATUS_READY | STATUS_BUSY, STATUS_READY, 4000, "power-on ready");
    readout_quiet = 1'b0;
  endtask

  `include "rasterizer_tb_tests.svh"

  // ============================================================
  // Main sequence
  // ============================================================

  initial begin
    #(1.0);
    $display("INFO test %s seed %0d clk_smp period %0.2f ns", test_name, seed, smp_period);
    if (edge_shift != 0)
      $display("INFO first-edge checks moved by %0d edges", edge_shift);
    power_on();
    case (test_name)
      "workload":     test_workload();
      "n8":           test_n8();
      "n2n4":         test_n2n4();
      "readout":      test_readout();
      "virus":        test_virus();
      "backpressure": test_backpressure();
      "hazards":      test_hazards();
      "resets":       test_resets();
      // The holdoff streams share the register run, within the twelve runs that sign-off allows
      "ahb": begin
        test_ahb();
        test_holdoff();
      end
      "holdoff":      test_holdoff();
      // Sign-off allows twelve runs, so the pause scans share this one, ahead of the marches that set DONE
      "bist": begin
        test_tap_pause();
        test_bist();
      end
      "bist_fault":   test_bist_fault();
      "tap_pause":    test_tap_pause();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    smp_wait(50);
    if (readout_log.size() != readout_allowed)
      fail($sformatf("%0d readout words seen, %0d expected", readout_log.size(), readout_allowed));
    finish_run();
  end

endmodule
