// ==============================================================
// tap_controller.v  1149.1 TAP with IDCODE, BYPASS and MBIST
// ==============================================================

module tap_controller (
  input         tck,
  input         tck_reset_n,
  input         tms,
  input         tdi,
  output        tdo,
  output        tdo_enable,
  output        mbist_enable,
  output        mbist_start_toggle,
  input         mbist_active,
  input         mbist_done,
  input  [19:0] mbist_fail
);

  // --------------------------------------------------------------
  // States and instructions
  // --------------------------------------------------------------

  localparam [3:0]  EXIT2_DR         = 4'h0;
  localparam [3:0]  EXIT1_DR         = 4'h1;
  localparam [3:0]  SHIFT_DR         = 4'h2;
  localparam [3:0]  PAUSE_DR         = 4'h3;
  localparam [3:0]  SELECT_IR_SCAN   = 4'h4;
  localparam [3:0]  UPDATE_DR        = 4'h5;
  localparam [3:0]  CAPTURE_DR       = 4'h6;
  localparam [3:0]  SELECT_DR_SCAN   = 4'h7;
  localparam [3:0]  EXIT2_IR         = 4'h8;
  localparam [3:0]  EXIT1_IR         = 4'h9;
  localparam [3:0]  SHIFT_IR         = 4'hA;
  localparam [3:0]  PAUSE_IR         = 4'hB;
  localparam [3:0]  RUN_TEST_IDLE    = 4'hC;
  localparam [3:0]  UPDATE_IR        = 4'hD;
  localparam [3:0]  CAPTURE_IR       = 4'hE;
  localparam [3:0]  TEST_LOGIC_RESET = 4'hF;

  localparam [3:0]  CODE_IDCODE      = 4'b0001;
  localparam [3:0]  CODE_MBIST       = 4'b1000;
  localparam [3:0]  IR_CAPTURE       = 4'b0001;
  localparam [31:0] IDCODE_VALUE     = 32'h10524001;

  // --------------------------------------------------------------
  // State machine
  // --------------------------------------------------------------

  reg [3:0] state;
  reg [3:0] state_next;

  always @* begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tck or negedge tck_reset_n) begin
    if (!tck_reset_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // --------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------

  reg [3:0] ir_shift;
  reg [3:0] instruction;

  always @(posedge tck or negedge tck_reset_n) begin
    if (!tck_reset_n)
      ir_shift <= IR_CAPTURE;
    else if (state == CAPTURE_IR)
      ir_shift <= IR_CAPTURE;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  always @(posedge tck or negedge tck_reset_n) begin
    if (!tck_reset_n)
      instruction <= CODE_IDCODE;
    else if (state_next == TEST_LOGIC_RESET)
      instruction <= CODE_IDCODE;
    else if (state == UPDATE_IR)
      instruction <= ir_shift;
  end

  // Instruction decode
  wire select_idcode = (instruction == CODE_IDCODE);
  wire select_mbist  = (instruction == CODE_MBIST);
  wire select_bypass = ~select_idcode & ~select_mbist;

  // --------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------

  wire [21:0] status_sync;

  sync_bits #(
    .WIDTH       (22),
    .RESET_VALUE (0)
  ) u_status_sync (
    .clock    (tck),
    .reset_n  (tck_reset_n),
    .data_in  ({mbist_fail, mbist_done, mbist_active}),
    .data_out (status_sync)
  );

  // One shift register serves all three data registers. Its length is
  // set by where tdi enters: bit 31 for IDCODE, 23 for MBIST, 0 for BYPASS.
  reg  [31:0] dr_shift;
  reg  [31:0] dr_capture;
  reg  [31:0] dr_shifted;

  always @* begin
    if (select_idcode)
      dr_capture = IDCODE_VALUE;
    else if (select_mbist)
      dr_capture = {8'd0, status_sync[21:2], 2'b00, status_sync[1:0]};
    else
      dr_capture = 32'd0;
  end

  always @* begin
    dr_shifted = {tdi, dr_shift[31:1]};
    if (select_mbist)
      dr_shifted[23] = tdi;
    if (select_bypass)
      dr_shifted[0] = tdi;
  end

  // Capture and shift
  always @(posedge tck) begin
    if (state == CAPTURE_DR)
      dr_shift <= dr_capture;
    else if (state == SHIFT_DR)
      dr_shift <= dr_shifted;
  end

  // MBIST control
  reg enable_bit;
  reg start_toggle;

  wire mbist_update = (state == UPDATE_DR) & select_mbist;

  always @(posedge tck or negedge tck_reset_n) begin
    if (!tck_reset_n) begin
      enable_bit   <= 1'b0;
      start_toggle <= 1'b0;
    end else if (state_next == TEST_LOGIC_RESET) begin
      enable_bit   <= 1'b0;
    end else if (mbist_update) begin
      enable_bit   <= dr_shift[0];
      start_toggle <= start_toggle ^ (dr_shift[0] & dr_shift[1]);
    end
  end

  assign mbist_enable       = enable_bit;
  assign mbist_start_toggle = start_toggle;

  // --------------------------------------------------------------
  // Test data out
  // --------------------------------------------------------------

  reg tdo_bit;
  reg tdo_enable_bit;

  always @(negedge tck or negedge tck_reset_n) begin
    if (!tck_reset_n)
      tdo_bit <= 1'b0;
    else if (state == SHIFT_IR)
      tdo_bit <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo_bit <= dr_shift[0];
    else
      tdo_bit <= 1'b0;
  end

  // Pad output enable. This falling-edge flop is kept out of scan, so
  // it must drive nothing but the port.
  always @(negedge tck or negedge tck_reset_n) begin
    if (!tck_reset_n)
      tdo_enable_bit <= 1'b0;
    else
      tdo_enable_bit <= (state == SHIFT_IR) | (state == SHIFT_DR);
  end

  assign tdo        = tdo_bit;
  assign tdo_enable = tdo_enable_bit;

endmodule
