// ==============================================================
// capture_control.v  trigger, holdoff and ping-pong capture buffer
// ==============================================================

module capture_control (
  input              clock,
  input              reset_n,
  input              test_enable,
  input              functional_flush,
  input              memory_quiet,

  input              config_ready,
  input              cfg_enable,
  input              cmd_single,
  input      [2:0]   cfg_spc,
  input      [7:0]   cfg_pretrigger,
  input      [31:0]  cfg_holdoff,

  input      [63:0]  scaled_word,
  input              scaled_trigger,

  output     [1:0]   half_full,
  output     [15:0]  half_start,
  output     [5:0]   half_spc,
  input      [1:0]   half_release,

  input      [1:0]   read_enable,
  input      [7:0]   read_address,
  output     [127:0] read_data,

  output             capturing,

  input              bist_mode,
  input              bist_write_enable,
  input      [7:0]   bist_write_address,
  input      [31:0]  bist_write_data,
  input              bist_read_enable,
  input      [7:0]   bist_read_address
);

  // --------------------------------------------------------------
  // Record state
  // --------------------------------------------------------------

  reg         capture_active;
  reg         capture_half;
  reg         single_pending;
  reg         triggered;
  reg  [2:0]  capture_spc;
  reg  [7:0]  capture_pretrigger;
  reg  [7:0]  pretrigger_remaining;
  reg  [7:0]  post_remaining;
  reg  [7:0]  write_pointer;
  reg  [31:0] holdoff_count;
  reg  [1:0]  full;
  reg  [7:0]  start_address0;
  reg  [7:0]  start_address1;
  reg  [2:0]  record_spc0;
  reg  [2:0]  record_spc1;

  // --------------------------------------------------------------
  // Trigger and record end
  // --------------------------------------------------------------

  wire [7:0] config_last_address = {cfg_spc, 5'b11111};
  wire [7:0] config_pretrigger   = (cfg_pretrigger > config_last_address) ? config_last_address : cfg_pretrigger;

  // N and P come from the configuration in the first word of a record
  // and from the latched copies after it.
  wire [2:0] record_spc          = capture_active ? capture_spc : cfg_spc;
  wire [7:0] record_pretrigger   = capture_active ? capture_pretrigger : config_pretrigger;
  wire [7:0] remaining           = capture_active ? pretrigger_remaining : config_pretrigger;
  wire [7:0] last_address        = {record_spc, 5'b11111};
  wire [7:0] post_at_trigger     = last_address - record_pretrigger;

  wire acquire      = (cfg_enable || single_pending) && config_ready && !functional_flush;
  wire start_record = !capture_active && acquire && !full[capture_half];
  wire writing      = capture_active || start_record;

  wire holdoff_done = (holdoff_count >= cfg_holdoff);
  wire armed        = (remaining == 8'd0);
  wire accept       = writing && !triggered && armed && scaled_trigger && holdoff_done;
  wire last_word    = writing && (accept ? (post_at_trigger == 8'd0) : (triggered && (post_remaining == 8'd1)));

  // The record begins P words before the trigger word, modulo W.
  wire [8:0] rewind       = {1'b0, write_pointer} - {1'b0, record_pretrigger};
  wire [7:0] record_start = rewind[8] ? (rewind[7:0] + last_address + 8'd1) : rewind[7:0];

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      capture_active       <= 1'b0;
      capture_half         <= 1'b0;
      single_pending       <= 1'b0;
      triggered            <= 1'b0;
      capture_spc          <= 3'd0;
      capture_pretrigger   <= 8'd0;
      pretrigger_remaining <= 8'd0;
      post_remaining       <= 8'd0;
      write_pointer        <= 8'd0;
      holdoff_count        <= 32'hFFFFFFFF;
    end else if (functional_flush) begin
      capture_active       <= 1'b0;
      capture_half         <= 1'b0;
      single_pending       <= 1'b0;
      triggered            <= 1'b0;
      capture_spc          <= 3'd0;
      capture_pretrigger   <= 8'd0;
      pretrigger_remaining <= 8'd0;
      post_remaining       <= 8'd0;
      write_pointer        <= 8'd0;
      holdoff_count        <= 32'hFFFFFFFF;
    end else begin
      single_pending <= cmd_single || (single_pending && !start_record);

      if (accept) begin
        holdoff_count <= 32'd1;
      end else if (holdoff_count != 32'hFFFFFFFF) begin
        holdoff_count <= holdoff_count + 32'd1;
      end

      if (writing && !last_word) begin
        capture_spc          <= record_spc;
        capture_pretrigger   <= record_pretrigger;
        pretrigger_remaining <= armed ? 8'd0 : remaining - 8'd1;
        write_pointer        <= (write_pointer == last_address) ? 8'd0 : write_pointer + 8'd1;
      end else begin
        write_pointer <= 8'd0;
      end

      if (accept) begin
        triggered      <= 1'b1;
        post_remaining <= post_at_trigger;
      end else if (triggered) begin
        post_remaining <= post_remaining - 8'd1;
      end

      if (last_word) begin
        capture_active <= 1'b0;
        triggered      <= 1'b0;
        capture_half   <= !capture_half;
      end else if (start_record) begin
        capture_active <= 1'b1;
      end
    end
  end

  assign capturing = capture_active;

  // --------------------------------------------------------------
  // Half ownership
  // --------------------------------------------------------------

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      full           <= 2'b00;
      start_address0 <= 8'd0;
      start_address1 <= 8'd0;
      record_spc0    <= 3'd0;
      record_spc1    <= 3'd0;
    end else if (functional_flush) begin
      full           <= 2'b00;
      start_address0 <= 8'd0;
      start_address1 <= 8'd0;
      record_spc0    <= 3'd0;
      record_spc1    <= 3'd0;
    end else begin
      if (accept && !capture_half) begin
        start_address0 <= record_start;
      end
      if (accept && capture_half) begin
        start_address1 <= record_start;
      end

      if (last_word && !capture_half) begin
        full[0]     <= 1'b1;
        record_spc0 <= record_spc;
      end else if (half_release[0]) begin
        full[0] <= 1'b0;
      end

      if (last_word && capture_half) begin
        full[1]     <= 1'b1;
        record_spc1 <= record_spc;
      end else if (half_release[1]) begin
        full[1] <= 1'b0;
      end
    end
  end

  assign half_full  = full;
  assign half_start = {start_address1, start_address0};
  assign half_spc   = {record_spc1, record_spc0};

  // --------------------------------------------------------------
  // Write register
  // --------------------------------------------------------------

  reg  [1:0]  write_enable;
  reg  [7:0]  write_address;
  reg  [63:0] write_data;
  wire        write_clock;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_enable <= 2'b00;
    end else if (functional_flush) begin
      write_enable <= 2'b00;
    end else begin
      write_enable <= {writing && capture_half, writing && !capture_half};
    end
  end

  clock_gate u_write_gate (
    .clock       (clock),
    .enable      (writing),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  always @(posedge write_clock) begin
    write_address <= write_pointer;
    write_data    <= scaled_word;
  end

  // --------------------------------------------------------------
  // Memory enables
  // --------------------------------------------------------------

  // BIST entry and exit need every functional enable low around the
  // change of the macros' BIST enable, so the gate is after the register.
  wire [1:0] write_enable_pin = write_enable & {2{!memory_quiet}};
  wire [1:0] read_enable_pin  = read_enable & {2{!memory_quiet}};

  // --------------------------------------------------------------
  // Capture RAMs
  // --------------------------------------------------------------

  wire [31:0] ram_data0;
  wire [31:0] ram_data1;
  wire [31:0] ram_data2;
  wire [31:0] ram_data3;

  sram_capture u_capture_ram0 (
    .clock              (clock),
    .test_enable        (test_enable),
    .write_enable       (write_enable_pin[0]),
    .write_address      (write_address),
    .write_data         (write_data[31:0]),
    .read_enable        (read_enable_pin[0]),
    .read_address       (read_address),
    .read_data          (ram_data0),
    .bist_mode          (bist_mode),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address)
  );

  sram_capture u_capture_ram1 (
    .clock              (clock),
    .test_enable        (test_enable),
    .write_enable       (write_enable_pin[0]),
    .write_address      (write_address),
    .write_data         (write_data[63:32]),
    .read_enable        (read_enable_pin[0]),
    .read_address       (read_address),
    .read_data          (ram_data1),
    .bist_mode          (bist_mode),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address)
  );

  sram_capture u_capture_ram2 (
    .clock              (clock),
    .test_enable        (test_enable),
    .write_enable       (write_enable_pin[1]),
    .write_address      (write_address),
    .write_data         (write_data[31:0]),
    .read_enable        (read_enable_pin[1]),
    .read_address       (read_address),
    .read_data          (ram_data2),
    .bist_mode          (bist_mode),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address)
  );

  sram_capture u_capture_ram3 (
    .clock              (clock),
    .test_enable        (test_enable),
    .write_enable       (write_enable_pin[1]),
    .write_address      (write_address),
    .write_data         (write_data[63:32]),
    .read_enable        (read_enable_pin[1]),
    .read_address       (read_address),
    .read_data          (ram_data3),
    .bist_mode          (bist_mode),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address)
  );

  // --------------------------------------------------------------
  // Macro-edge read registers
  // --------------------------------------------------------------

  reg          read_pending;
  reg  [127:0] read_register;
  wire         read_clock;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= (|read_enable_pin) || bist_read_enable;
    end
  end

  clock_gate u_read_gate (
    .clock       (clock),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clock (read_clock)
  );

  always @(posedge read_clock) begin
    read_register <= {ram_data3, ram_data2, ram_data1, ram_data0};
  end

  assign read_data = read_register;

endmodule
