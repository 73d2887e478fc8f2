// ==============================================================
// bank_miter.sv  bank pipeline against its read gate mutant
// ==============================================================

module bank_miter (
  input         reset_n,
  input         test_enable,
  input         flush,
  input         stripe_valid,
  input  [9:0]  stripe_address,
  input  [1:0]  stripe_mask,
  input         drain_issue,
  input  [9:0]  drain_address,
  input         drain_decay,
  input  [3:0]  drain_shift,
  input         sweep_write,
  input  [9:0]  sweep_address,
  input         bist_mode,
  input         bist_write_enable,
  input  [9:0]  bist_write_address,
  input  [31:0] bist_write_data,
  input         bist_read_enable,
  input  [9:0]  bist_read_address,
  input  [31:0] memory_word
);

  // ============================================================
  // Both copies
  // ============================================================

  // The clock toggles on every solver step, because a clock that may stall
  // leaves the induction step free to hold stale state for any length of time.
  wire clock;

  clock_source u_clock_source (
    .clock (clock)
  );

  wire        valid_original;
  wire        valid_mutant;
  wire [31:0] word_original;
  wire [31:0] word_mutant;
  wire        busy_original;
  wire        busy_mutant;
  wire [31:0] capture_original;
  wire [31:0] capture_mutant;

  bank_pipeline u_original (
    .clock              (clock),
    .reset_n            (reset_n),
    .test_enable        (test_enable),
    .flush              (flush),
    .stripe_valid       (stripe_valid),
    .stripe_address     (stripe_address),
    .stripe_mask        (stripe_mask),
    .drain_issue        (drain_issue),
    .drain_address      (drain_address),
    .drain_decay        (drain_decay),
    .drain_shift        (drain_shift),
    .drain_word_valid   (valid_original),
    .drain_word         (word_original),
    .sweep_write        (sweep_write),
    .sweep_address      (sweep_address),
    .busy               (busy_original),
    .bist_mode          (bist_mode),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .read_capture       (capture_original)
  );

  bank_pipeline_mutant u_mutant (
    .clock              (clock),
    .reset_n            (reset_n),
    .test_enable        (test_enable),
    .flush              (flush),
    .stripe_valid       (stripe_valid),
    .stripe_address     (stripe_address),
    .stripe_mask        (stripe_mask),
    .drain_issue        (drain_issue),
    .drain_address      (drain_address),
    .drain_decay        (drain_decay),
    .drain_shift        (drain_shift),
    .drain_word_valid   (valid_mutant),
    .drain_word         (word_mutant),
    .sweep_write        (sweep_write),
    .sweep_address      (sweep_address),
    .busy               (busy_mutant),
    .bist_mode          (bist_mode),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .read_capture       (capture_mutant)
  );

  // ============================================================
  // Reset first
  // ============================================================

  reg started = 1'b0;

  always @(posedge clock)
    started <= 1'b1;

  always @*
    if (!started)
      assume (!reset_n);

  // Both copies stand for one macro, so its read data powers up the same
  always @*
    if (!started)
      assume (u_original.u_sram.u_macro.b_read_data == u_mutant.u_sram.u_macro.b_read_data);

  // ============================================================
  // BIST compare window
  // ============================================================
  // The engine compares read_capture two clock cycles after its read
  // enable, and its reset clears the compare, as these registers do. The
  // window follows the bank's read enable, which bist_access masks, because
  // the result of a masked march is never reported.

  reg compare_valid1 = 1'b0;
  reg compare_valid2 = 1'b0;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      compare_valid1 <= 1'b0;
      compare_valid2 <= 1'b0;
    end else begin
      compare_valid1 <= bist_read_enable;
      compare_valid2 <= compare_valid1;
    end
  end

  // ============================================================
  // Outputs
  // ============================================================
  // The drain engine masks drain_word with drain_word_valid, so the word
  // is compared only where it is valid.

  always @*
    if (started) begin
      assert (valid_original == valid_mutant);
      assert (busy_original == busy_mutant);
      assert (!valid_original || word_original == word_mutant);
      assert (!compare_valid2 || capture_original == capture_mutant);
    end

  // ============================================================
  // Macro pins
  // ============================================================
  // Equal pins keep the two real macros equal, which is what lets both
  // copies share one free read word.

  always @*
    if (started) begin
      assert (u_original.s3_valid == u_mutant.s3_valid);
      assert (!u_original.s3_valid || u_original.s3_address == u_mutant.s3_address);
      assert (!u_original.s3_valid || u_original.s3_data == u_mutant.s3_data);
      assert (u_original.s0_read_enable == u_mutant.s0_read_enable);
      assert (!u_original.s0_read_enable || u_original.s0_address == u_mutant.s0_address);
      assert (u_original.u_sram.u_macro.b_read_data == u_mutant.u_sram.u_macro.b_read_data);
    end

endmodule
