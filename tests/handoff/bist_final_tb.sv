// ==============================================================
// bist_final_tb.sv  memory BIST through the TAP on netlists
// ==============================================================

`timescale 1ns/1ps

module bist_final_tb;

  // ============================================================
  // Ports and design
  // ============================================================

  reg         clk_smp;
  reg         rst_smp_n;
  wire [63:0] readout_data;
  wire        readout_valid;
  reg         hclk;
  reg         hresetn;
  reg         ahb_hsel;
  reg  [31:0] ahb_haddr;
  reg  [1:0]  ahb_htrans;
  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  reg         tck;
  reg         trst_n;
  reg         tms;
  reg         tdi;
  wire        tdo;
  wire [7:0]  scan_out;

  rasterizer dut (
    .clk_smp       (clk_smp),
    .rst_smp_n     (rst_smp_n),
    .adc_sample    (64'h8080_8080_8080_8080),
    .adc_trigger   (1'b0),
    .readout_data  (readout_data),
    .readout_valid (readout_valid),
    .readout_ready (1'b1),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h0),
    .scan_out      (scan_out)
  );

  // ============================================================
  // Clocks, errors and watchdog
  // ============================================================

  localparam real SMP_PERIOD  = 10.0;
  localparam real HCLK_PERIOD = 20.0;
  localparam real TCK_PERIOD  = 50.0;

  localparam [31:0] REG_STATUS    = 32'h18;
  localparam [31:0] STATUS_READY  = 32'h001;
  localparam [31:0] STATUS_BUSY   = 32'h002;
  localparam [31:0] STATUS_BIST   = 32'h040;
  localparam [31:0] IDCODE_VALUE  = 32'h10524001;
  localparam [3:0]  IR_MBIST      = 4'b1000;

  localparam int BANKS                = 16;
  localparam int CAPTURE_RAMS         = 4;
  localparam int BANK_WORDS           = 1024;
  localparam int CAPTURE_WORDS        = 256;
  localparam int MARCH_TIMEOUT_CYCLES = 20000;

  // Same phases as the testbench, so that no two clock edges meet
  initial begin
    clk_smp = 1'b0;
    #(0.1);
    forever #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    hclk = 1'b0;
    #(3.3);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    tck = 1'b0;
    #(7.1);
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  longint smp_cycle;
  initial smp_cycle = 0;
  always @(posedge clk_smp) smp_cycle <= smp_cycle + 1;

  int errors;
  initial errors = 0;

  function automatic void fail(string text);
    errors = errors + 1;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    $display("RESULT errors %0d cycles %0d", errors, smp_cycle);
    if (errors == 0)
      $display("BIST PASS");
    else
      $display("BIST FAIL");
    $finish;
  endtask

  initial begin
    #(1000000.0);
    fail("watchdog expired after 1000 us");
    finish_run();
  end

  // ============================================================
  // AHB-Lite reads
  // ============================================================

  initial begin
    ahb_hsel   = 1'b0;
    ahb_haddr  = 32'h0;
    ahb_htrans = 2'b00;
  end

  task automatic ahb_read(bit [31:0] address, output bit [31:0] value);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    forever begin
      #(HCLK_PERIOD / 2.0 - 1.0);
      if (ahb_hreadyout)
        break;
      @(negedge hclk);
    end
    value = ahb_hrdata;
  endtask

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
    #(TCK_PERIOD / 2.0 - 1.0);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(int cycles);
    bit unused;
    repeat (cycles) tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle. The update time is the
  // rising tck edge in Update-IR, after which the instruction is in force.
  realtime update_ir_time;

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
    @(posedge tck);
    update_ir_time = $realtime;
  endtask

  realtime update_dr_time;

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
    @(posedge tck);
    update_dr_time = $realtime;
  endtask

  // MBIST data register: ENABLE and START in, {FAIL[19:0], 0, 0, DONE, ACTIVE} out
  task automatic mbist_access(bit enable, bit start, output bit [23:0] status);
    bit [31:0] shifted;
    tap_shift_dr(24, {30'h0, start, enable}, shifted);
    status = shifted[23:0];
  endtask

  // ============================================================
  // Macro access monitor
  // ============================================================

  // The bench models count every access; the first and last access
  // after START bound each macro's march.
  int unsigned bank_reads_start[BANKS];
  int unsigned bank_writes_start[BANKS];
  int unsigned capture_reads_start[CAPTURE_RAMS];
  int unsigned capture_writes_start[CAPTURE_RAMS];
  longint      first_access[BANKS + CAPTURE_RAMS];
  longint      last_access[BANKS + CAPTURE_RAMS];
  longint      total_seen[BANKS + CAPTURE_RAMS];
  bit          monitor_on;

  initial monitor_on = 1'b0;

  function automatic void mark_accesses();
    for (int k = 0; k < BANKS; k++) begin
      bank_reads_start[k]  = bank_reads[k];
      bank_writes_start[k] = bank_writes[k];
    end
    for (int k = 0; k < CAPTURE_RAMS; k++) begin
      capture_reads_start[k]  = capture_reads[k];
      capture_writes_start[k] = capture_writes[k];
    end
    for (int m = 0; m < BANKS + CAPTURE_RAMS; m++) begin
      first_access[m] = -1;
      last_access[m]  = -1;
      total_seen[m]   = 0;
    end
  endfunction

  function automatic longint accesses(int m);
    if (m < BANKS)
      return longint'(bank_reads[m] - bank_reads_start[m]) + longint'(bank_writes[m] - bank_writes_start[m]);
    return longint'(capture_reads[m - BANKS] - capture_reads_start[m - BANKS]) +
           longint'(capture_writes[m - BANKS] - capture_writes_start[m - BANKS]);
  endfunction

  always @(negedge clk_smp) begin
    if (monitor_on)
      for (int m = 0; m < BANKS + CAPTURE_RAMS; m++)
        if (accesses(m) != total_seen[m]) begin
          if (first_access[m] < 0)
            first_access[m] = smp_cycle;
          last_access[m] = smp_cycle;
          total_seen[m]  = accesses(m);
        end
  end

  // ============================================================
  // Planted faults and expected flags
  // ============================================================

  // FAIL bit 4P + b + 4 is bank b of partition P, FAIL bits 0 to 3 the capture RAMs
  function automatic string flag_name(int flag);
    if (flag < CAPTURE_RAMS)
      return $sformatf("capture RAM %0d", flag);
    return $sformatf("partition %0d bank %0d", (flag - 4) / 4, (flag - 4) % 4);
  endfunction

  // The capture RAM model plants its own stuck bit from +fault; the bank
  // takes a stuck bit at its fault word through the model's bank_stuck_bits.
  bit [19:0] expected_fail;
  string     capture_fault;
  int        stuck_slot;
  int        stuck_bit;

  task automatic plant_faults();
    int capture;
    expected_fail = 20'h0;
    if ($value$plusargs("fault=%s", capture_fault)) begin
      capture = -1;
      for (int i = 0; i + 11 < capture_fault.len(); i++)
        if (capture_fault.substr(i, i + 10) == "capture_ram" && capture_fault[i + 11] >= "0" &&
            capture_fault[i + 11] <= "3")
          capture = capture_fault[i + 11] - "0";
      if (capture < 0)
        fail($sformatf("+fault=%s names no capture RAM", capture_fault));
      else
        expected_fail[capture] = 1'b1;
    end
    if ($value$plusargs("stuck_slot=%d", stuck_slot)) begin
      if (!$value$plusargs("stuck_bit=%d", stuck_bit))
        stuck_bit = 9;
      if (stuck_slot < 0 || stuck_slot >= BANKS || stuck_bit < 0 || stuck_bit > 31) begin
        fail($sformatf("stuck bit %0d of bank slot %0d is out of range", stuck_bit, stuck_slot));
      end else begin
        bank_stuck_bits[stuck_slot] = 32'h1 << stuck_bit;
        expected_fail[4 + stuck_slot] = 1'b1;
        $display("INFO %s: bit %0d of its fault word stuck at 1", flag_name(4 + stuck_slot), stuck_bit);
      end
    end
    // An expectation given outright replaces the planted one
    if ($value$plusargs("expect_fail=%h", expected_fail))
      $display("INFO expected FAIL bits set to %05h by plusarg", expected_fail);
  endtask

  // ============================================================
  // Power-on
  // ============================================================

  initial begin
    rst_smp_n = 1'b1;
    hresetn   = 1'b1;
    trst_n    = 1'b1;
    #(0.05);
    rst_smp_n = 1'b0;
    hresetn   = 1'b0;
    trst_n    = 1'b0;
  end

  // Each reset is released until its synchronizers have filled and then
  // asserted again, because a synchronizer that starts at 0 gives its
  // reset net no falling edge.
  task automatic power_on();
    repeat (8) @(negedge clk_smp);
    fork
      begin @(negedge clk_smp); rst_smp_n = 1'b1; repeat (6) @(negedge clk_smp); rst_smp_n = 1'b0; end
      begin @(negedge hclk); hresetn = 1'b1; repeat (3) @(negedge hclk); hresetn = 1'b0; end
      begin @(negedge tck); trst_n = 1'b1; repeat (3) @(negedge tck); trst_n = 1'b0; end
    join
    repeat (8) @(negedge clk_smp);
    repeat (3) @(negedge tck);
    fork
      begin @(negedge clk_smp); rst_smp_n = 1'b1; end
      begin @(negedge hclk); hresetn = 1'b1; end
      begin @(negedge tck); trst_n = 1'b1; end
    join
    wait_status(STATUS_READY | STATUS_BUSY, STATUS_READY, 4000, "ready after reset");
  endtask

  // ============================================================
  // March
  // ============================================================

  initial begin
    bit [23:0] status;
    bit [23:0] again;
    bit [31:0] code;
    bit [3:0]  captured;
    bit        unused;
    longint    start_cycle;
    longint    done_cycle;
    realtime   instruction_time;
    realtime   start_time;
    realtime   done_time;
    longint    expected_accesses;
    longint    bank_first;
    longint    bank_last;
    longint    capture_first;
    longint    capture_last;

    #(1.0);
    plant_faults();
    power_on();
    $display("INFO ready after reset at %0.1f ns, cycle %0d", $realtime, smp_cycle);

    // IDCODE after Test-Logic-Reset
    repeat (6) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift_dr(32, 32'h0, code);
    if (code != IDCODE_VALUE)
      fail($sformatf("IDCODE reads %08h", code));

    // MBIST instruction and BIST entry
    tap_shift_ir(IR_MBIST, captured);
    instruction_time = update_ir_time;
    if (captured[1:0] != 2'b01)
      fail($sformatf("Capture-IR loads %b", captured));
    mbist_access(1'b1, 1'b0, status);
    wait_status(STATUS_BIST | STATUS_BUSY, STATUS_BIST | STATUS_BUSY, 4000, "BIST entry");
    mbist_access(1'b1, 1'b0, status);
    if (!status[0])
      fail($sformatf("ACTIVE is 0 after BIST entry, status %06h", status));

    // START, then DONE polled through the TAP
    mark_accesses();
    monitor_on = 1'b1;
    mbist_access(1'b1, 1'b1, status);
    start_time  = update_dr_time;
    start_cycle = smp_cycle;
    forever begin
      mbist_access(1'b1, 1'b0, status);
      if (status[1])
        break;
      if (smp_cycle - start_cycle > MARCH_TIMEOUT_CYCLES) begin
        fail($sformatf("DONE not seen %0d cycles after START, status %06h", smp_cycle - start_cycle, status));
        break;
      end
    end
    done_time  = update_dr_time;
    done_cycle = smp_cycle;

    // Results held until the next START
    tap_idle(20);
    mbist_access(1'b1, 1'b0, again);
    if (again != status)
      fail($sformatf("status %06h read again as %06h", status, again));
    monitor_on = 1'b0;

    // Flags
    $display("FLAG bit  macro                    result  expected");
    for (int flag = 0; flag < 20; flag++) begin
      $display("FLAG %3d  %-24s %-7s %s", flag + 4, flag_name(flag), status[4 + flag] ? "FAIL" : "pass",
               expected_fail[flag] ? "FAIL" : "pass");
      if (status[4 + flag] != expected_fail[flag])
        fail($sformatf("FAIL bit %0d (%s) is %b, expected %b", flag + 4, flag_name(flag), status[4 + flag],
                       expected_fail[flag]));
    end
    if (status[3:2] != 2'b00)
      fail($sformatf("status bits 3:2 read %b", status[3:2]));

    // Five reads and five writes of every word, and the march span of each macro
    bank_first    = -1;
    bank_last     = -1;
    capture_first = -1;
    capture_last  = -1;
    for (int m = 0; m < BANKS + CAPTURE_RAMS; m++) begin
      expected_accesses = (m < BANKS) ? 10 * BANK_WORDS : 10 * CAPTURE_WORDS;
      if (total_seen[m] != expected_accesses)
        fail($sformatf("%s took %0d accesses in the march, expected %0d",
                       flag_name(m < BANKS ? m + 4 : m - BANKS), total_seen[m], expected_accesses));
      if (m < BANKS) begin
        if (bank_first < 0 || first_access[m] < bank_first) bank_first = first_access[m];
        if (last_access[m] > bank_last) bank_last = last_access[m];
      end else begin
        if (capture_first < 0 || first_access[m] < capture_first) capture_first = first_access[m];
        if (last_access[m] > capture_last) capture_last = last_access[m];
      end
    end

    $display("FIGURE bist_banks_march_cycles %0d", bank_last - bank_first + 1);
    $display("FIGURE bist_capture_march_cycles %0d", capture_last - capture_first + 1);
    $display("FIGURE bist_start_to_last_access_cycles %0d", bank_last - start_cycle);
    $display("FIGURE bist_start_to_done_seen_cycles %0d", done_cycle - start_cycle);
    $display("FIGURE bist_instruction_to_done_seen_ns %0.1f", done_time - instruction_time);
    $display("FIGURE bist_start_to_done_seen_ns %0.1f", done_time - start_time);

    // Exit
    mbist_access(1'b0, 1'b0, status);
    wait_status(STATUS_BIST | STATUS_BUSY, 32'h0, 6000, "BIST exit");
    for (int k = 0; k < BANKS; k++)
      bank_stuck_bits[k] = 32'h0;
    finish_run();
  end

endmodule
