// ==============================================================
// mbist_controller.v  memory BIST entry, exit and result sequencer
// ==============================================================

module mbist_controller (
  input          clk_smp,
  input          smp_reset_n,
  input          test_enable,
  input          mbist_enable,
  input          mbist_start_toggle,
  output         mbist_active,
  output         mbist_done,
  output [19:0]  mbist_fail,
  output         functional_flush,
  output         memory_quiet,
  output         bist_enable,
  output         bist_start,
  input  [3:0]   partition_bist_done,
  input  [15:0]  partition_bist_fail,
  output         capture_bist_mode,
  output         capture_bist_write_enable,
  output [7:0]   capture_bist_write_address,
  output [31:0]  capture_bist_write_data,
  output         capture_bist_read_enable,
  output [7:0]   capture_bist_read_address,
  input  [127:0] capture_read_data
);

  // --------------------------------------------------------------
  // Sequence states
  // --------------------------------------------------------------

  localparam [2:0] IDLE         = 3'd0;
  localparam [2:0] ENTRY_FLUSH  = 3'd1;
  localparam [2:0] ENTRY_QUIET  = 3'd2;
  localparam [2:0] ENTRY_SETTLE = 3'd3;
  localparam [2:0] ACTIVE       = 3'd4;
  localparam [2:0] EXIT_QUIET   = 3'd5;
  localparam [2:0] EXIT_SETTLE  = 3'd6;
  localparam [2:0] EXIT_FLUSH   = 3'd7;

  // --------------------------------------------------------------
  // Control from tck
  // --------------------------------------------------------------

  wire enable_sync;
  wire toggle_sync;

  sync_bits #(
    .WIDTH       (2),
    .RESET_VALUE (0)
  ) u_control_sync (
    .clock    (clk_smp),
    .reset_n  (smp_reset_n),
    .data_in  ({mbist_start_toggle, mbist_enable}),
    .data_out ({toggle_sync, enable_sync})
  );

  // The toggle is used one cycle late. A TAP reset clears ENABLE and
  // may flip the toggle at once, and the delay lets ENABLE fall first,
  // so that no march is started on the way out.
  reg       toggle_delayed;
  reg       toggle_taken;

  // After a reset the synchronizer outputs hold their reset value for
  // a few cycles, so the start detector follows the toggle until the
  // delayed copy carries a real sample.
  reg [3:0] settle;

  wire settled       = settle[3];
  wire start_pending = toggle_delayed ^ toggle_taken;

  // --------------------------------------------------------------
  // Entry and exit sequence
  // --------------------------------------------------------------

  reg [2:0] state;
  reg [2:0] state_next;

  always @* begin
    case (state)
      IDLE:         state_next = enable_sync ? ENTRY_FLUSH : IDLE;
      ENTRY_FLUSH:  state_next = ENTRY_QUIET;
      ENTRY_QUIET:  state_next = ENTRY_SETTLE;
      ENTRY_SETTLE: state_next = ACTIVE;
      ACTIVE:       state_next = enable_sync ? ACTIVE : EXIT_QUIET;
      EXIT_QUIET:   state_next = EXIT_SETTLE;
      EXIT_SETTLE:  state_next = EXIT_FLUSH;
      default:      state_next = IDLE;
    endcase
  end

  reg flush;
  reg quiet;
  reg bist_mode;
  reg march_enable;
  reg start_pulse;

  // Memory enables stay 0 on the two macro edges around each change of
  // bist_mode. ENTRY_FLUSH allows the datapath one cycle to act on
  // memory_quiet through its own enable registers.
  //
  // The engine has no abort, and a march cut short by an exit may still
  // be running when ACTIVE is entered again. Its enables are therefore
  // passed only from the edge that delivers a start in this ACTIVE
  // period, and leaving ACTIVE abandons the march for good.
  always @(posedge clk_smp or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      state        <= IDLE;
      flush        <= 1'b0;
      quiet        <= 1'b0;
      bist_mode    <= 1'b0;
      march_enable <= 1'b0;
    end else begin
      state        <= state_next;
      flush        <= (state_next != IDLE);
      quiet        <= (state_next != IDLE) & (state_next != EXIT_FLUSH);
      bist_mode    <= (state_next == ENTRY_SETTLE) | (state_next == ACTIVE) | (state_next == EXIT_QUIET);
      march_enable <= (state_next == ACTIVE) & (march_enable | start_pulse);
    end
  end

  // --------------------------------------------------------------
  // March start
  // --------------------------------------------------------------

  wire       engine_busy;
  wire       engine_done;
  wire [3:0] engine_fail;

  reg       running;
  reg [3:0] active_age;

  // A start waits four cycles in ACTIVE so that every partition has
  // finished its own entry before its bist_start arrives. A start
  // during a march restarts every engine.
  wire start_issue = (state == ACTIVE) & active_age[3] & enable_sync & start_pending;

  // Start detection
  always @(posedge clk_smp or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      toggle_delayed <= 1'b0;
      toggle_taken   <= 1'b0;
      settle         <= 4'd0;
      active_age     <= 4'd0;
      start_pulse    <= 1'b0;
    end else begin
      toggle_delayed <= toggle_sync;
      settle         <= {settle[2:0], 1'b1};
      active_age     <= (state == ACTIVE) ? {active_age[2:0], 1'b1} : 4'd0;
      start_pulse    <= start_issue;
      if (~settled | ~enable_sync | start_issue)
        toggle_taken <= toggle_delayed;
    end
  end

  // --------------------------------------------------------------
  // Capture RAM engine
  // --------------------------------------------------------------

  wire       engine_clock;
  wire       engine_write_enable;
  wire       engine_read_enable;

  // The clock also runs until an abandoned march has ended, with its
  // enables held off, so that the engine goes idle.
  clock_gate u_engine_gate (
    .clock       (clk_smp),
    .enable      (bist_mode | engine_busy),
    .test_enable (test_enable),
    .gated_clock (engine_clock)
  );

  mbist_engine #(
    .ADDRESS_WIDTH (8),
    .MACROS        (4)
  ) u_mbist_engine (
    .clock              (engine_clock),
    .reset_n            (smp_reset_n),
    .start              (start_pulse),
    .busy               (engine_busy),
    .done               (engine_done),
    .fail               (engine_fail),
    .bist_write_enable  (engine_write_enable),
    .bist_write_address (capture_bist_write_address),
    .bist_write_data    (capture_bist_write_data),
    .bist_read_enable   (engine_read_enable),
    .bist_read_address  (capture_bist_read_address),
    .read_data          (capture_read_data)
  );

  // Engine enables gated by the sequence
  assign capture_bist_write_enable = engine_write_enable & march_enable;
  assign capture_bist_read_enable  = engine_read_enable & march_enable;

  // --------------------------------------------------------------
  // Results
  // --------------------------------------------------------------

  reg  [4:0]  done_cleared;
  reg         result_ready;
  reg         result_done;
  reg  [19:0] result_fail;

  // A done level still high from the previous march is not taken as
  // the end of this one. Each engine's done must first be seen low.
  wire [4:0] done_now     = {partition_bist_done, engine_done};
  wire       all_finished = running & (state == ACTIVE) & (&done_cleared) & (&done_now);

  // FAIL is loaded one cycle ahead of DONE, so that the tck side never
  // sees DONE with FAIL bits still in flight.
  always @(posedge clk_smp or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      running      <= 1'b0;
      done_cleared <= 5'd0;
      result_ready <= 1'b0;
      result_done  <= 1'b0;
      result_fail  <= 20'd0;
    end else if (start_issue) begin
      running      <= 1'b1;
      done_cleared <= 5'd0;
      result_ready <= 1'b0;
      result_done  <= 1'b0;
      result_fail  <= 20'd0;
    end else begin
      running      <= running & ~all_finished & (state == ACTIVE);
      done_cleared <= done_cleared | ~done_now;
      result_ready <= all_finished;
      result_done  <= result_done | result_ready;
      if (all_finished)
        result_fail <= {partition_bist_fail, engine_fail};
    end
  end

  // Outputs
  assign mbist_active      = bist_mode;
  assign mbist_done        = result_done;
  assign mbist_fail        = result_fail;
  assign functional_flush  = flush;
  assign memory_quiet      = quiet;
  assign bist_enable       = bist_mode;
  assign bist_start        = start_pulse;
  assign capture_bist_mode = bist_mode;

endmodule
