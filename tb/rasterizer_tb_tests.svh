// ==============================================================
// rasterizer_tb_tests.svh  test sequences of the rasterizer bench
// ==============================================================

  // ============================================================
  // Case files from the reference model
  // ============================================================

  bit [31:0] case_config[16];
  bit [64:0] case_stimulus[MAX_CASE_WORDS];
  bit [63:0] case_expect1[FRAME_WORDS];
  bit [63:0] case_expect2[FRAME_WORDS];

  function automatic bit case_file_present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s cannot be opened", path));
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(string name, output bit ok);
    string prefix;
    prefix = {"tests/cases/", name};
    ok = case_file_present({prefix, "_config.hex"}) & case_file_present({prefix, "_stimulus.hex"}) &
         case_file_present({prefix, "_expect1.hex"}) & case_file_present({prefix, "_expect2.hex"});
    if (!ok)
      return;
    for (int i = 0; i < 16; i++)
      case_config[i] = 32'hDEAD_BEEF;
    $readmemh({prefix, "_config.hex"}, case_config);
    $readmemh({prefix, "_stimulus.hex"}, case_stimulus, 0, case_config[4] * case_config[5] - 1);
    $readmemh({prefix, "_expect1.hex"}, case_expect1);
    $readmemh({prefix, "_expect2.hex"}, case_expect2);
  endtask

  // Compares the bench model with a case file before the design is judged by it
  task automatic cross_check_case(string what);
    int wrong;
    wrong = 0;
    for (int w = 0; w < FRAME_WORDS; w++)
      if (model_word(w) != expected_words[w]) begin
        wrong = wrong + 1;
        if (wrong <= 3)
          fail($sformatf("%s: case file word %0d is %016h, bench model gives %016h", what, w,
                         expected_words[w], model_word(w)));
      end
    if (wrong > 0)
      fail($sformatf("%s: case file and bench model differ in %0d words", what, wrong));
  endtask

  task automatic run_case(string name, int ready, bit print_figure);
    bit        ok;
    int        records;
    int        words;
    int        spc;
    int        index;
    int        first_mode;
    bit [31:0] acq;

    // Cases start from an empty raster
    if (!model_is_zero())
      drain_and_check(0, 0, {name, " clearing drain"});

    load_case(name, ok);
    if (!ok)
      return;
    mark_bank_accesses();
    acq     = case_config[0];
    records = int'(case_config[4]);
    words   = int'(case_config[5]);
    spc     = int'(acq[2:0]) + 1;
    index   = int'(case_config[6]);
    if (acq[16] || words != 32 * spc || records < 1 || records * words > MAX_CASE_WORDS ||
        index != ((int'(acq[15:8]) < words - 1) ? int'(acq[15:8]) : words - 1)) begin
      fail($sformatf("%s: inconsistent case configuration", name));
      return;
    end
    for (int k = 0; k < records * words; k++)
      if (case_stimulus[k][64] != (k % words == index)) begin
        fail($sformatf("%s: trigger flag misplaced on stimulus line %0d", name, k));
        return;
      end
    $display("INFO case %s: %0d records at N=%0d, trigger word %0d", name, records, spc, index);

    // Program the registers
    config_spc        = spc;
    config_pretrigger = int'(acq[15:8]);
    config_offset     = case_config[1][7:0];
    config_gain       = case_config[1][15:8];
    ahb_write(REG_ACQ_CONFIG, acq);
    ahb_write(REG_SCALE, case_config[1]);
    ahb_write(REG_HOLDOFF, case_config[2]);
    ahb_write(REG_DRAIN_CONFIG, case_config[3]);

    // Single-shot records
    for (int r = 0; r < records; r++) begin
      ahb_write(REG_COMMAND, COMMAND_SINGLE);
      wait_status(STATUS_CAPTURING, STATUS_CAPTURING, 40000, {name, ": capture start"});
      record_words.delete();
      for (int k = 0; k < words; k++) begin
        stream_queue.push_back(case_stimulus[r * words + k]);
        record_words.push_back(case_stimulus[r * words + k][63:0]);
      end
      stream_wait_empty();
      model_add_record(spc, config_offset, config_gain, 1);
      wait_record_count(model_records, 40000, {name, ": record drawn"});
    end

    // First drain
    ready_mode = ready;
    for (int w = 0; w < FRAME_WORDS; w++)
      expected_words[w] = case_expect1[w];
    cross_check_case({name, " drain 1"});
    drain_start = readout_log.size();
    issue_drain();
    collect_drain(drain_start, 120000, {name, " drain 1"});
    first_mode = int'(case_config[3][0]);
    model_drain(first_mode, int'(case_config[3][7:4]));
    check_frame_records({name, " drain 1"});
    if (print_figure)
      $display("FIGURE readout_cycles %0d", drain_last_time - drain_first_time + 1);
    wait_status(STATUS_DRAINING | STATUS_DRAIN_PEND, 32'h0, 4000, {name, ": drain 1 end"});

    // Second drain
    ahb_write(REG_DRAIN_CONFIG, case_config[7]);
    for (int w = 0; w < FRAME_WORDS; w++)
      expected_words[w] = case_expect2[w];
    cross_check_case({name, " drain 2"});
    drain_start = readout_log.size();
    issue_drain();
    collect_drain(drain_start, 120000, {name, " drain 2"});
    model_drain(int'(case_config[7][0]), int'(case_config[7][7:4]));
    check_frame_records({name, " drain 2"});
    wait_status(STATUS_DRAINING | STATUS_DRAIN_PEND, 32'h0, 4000, {name, ": drain 2 end"});
    check_bank_accesses(2, {name, " bank accesses"});
    ready_mode = READY_HIGH;
  endtask

  // ============================================================
  // Waveforms
  // ============================================================

  // One word of eight samples on the given rows at the scale in force
  function automatic bit [63:0] word_of_rows(int row0, int row1, int row2, int row3,
                                             int row4, int row5, int row6, int row7);
    bit [7:0] samples[8];
    samples[0] = sample_for_row(row0, config_offset, config_gain);
    samples[1] = sample_for_row(row1, config_offset, config_gain);
    samples[2] = sample_for_row(row2, config_offset, config_gain);
    samples[3] = sample_for_row(row3, config_offset, config_gain);
    samples[4] = sample_for_row(row4, config_offset, config_gain);
    samples[5] = sample_for_row(row5, config_offset, config_gain);
    samples[6] = sample_for_row(row6, config_offset, config_gain);
    samples[7] = sample_for_row(row7, config_offset, config_gain);
    return pack_word(samples);
  endfunction

  // ============================================================
  // Throughput runs
  // ============================================================

  task automatic throughput_phase(int spc, bit [63:0] word, int warm_up, int span, string figure);
    real cycles;
    start_periodic(word, spc, 0);
    measure_record_cycles(warm_up, span, cycles);
    if (figure != "")
      $display("FIGURE %s %0.3f", figure, cycles);
    $display("INFO N=%0d: %0.3f cycles per record over %0d records", spc, cycles, span);
    if (cycles > 64.0 * spc + 0.5)
      fail($sformatf("N=%0d takes %0.3f cycles per record, above %0d", spc, cycles, 64 * spc));
    stop_periodic($sformatf("N=%0d throughput", spc));
  endtask

  task automatic test_workload();
    set_scale(0, 32);
    ahb_write(REG_HOLDOFF, 32'h0);
    mark_bank_accesses();
    throughput_phase(1, word_of_rows(40, 43, 47, 44, 41, 46, 42, 45), 8, 128, "record_cycles");
    drain_and_check(0, 0, "workload frame");
    check_bank_accesses(1, "workload bank accesses");
  endtask

  task automatic test_n8();
    set_scale(0, 32);
    ahb_write(REG_HOLDOFF, 32'h0);
    throughput_phase(8, word_of_rows(88, 95, 90, 93, 89, 94, 91, 92), 3, 60, "record_cycles_n8");
    drain_and_check(0, 0, "N=8 frame");
  endtask

  task automatic test_n2n4();
    set_scale(0, 32);
    ahb_write(REG_HOLDOFF, 32'h0);
    throughput_phase(2, word_of_rows(16, 23, 17, 22, 18, 21, 19, 20), 4, 64, "record_cycles_n2");
    throughput_phase(4, word_of_rows(120, 127, 121, 126, 122, 125, 123, 124), 4, 64, "record_cycles_n4");
    drain_and_check(0, 0, "N=2 and N=4 frame");
  endtask

  // ============================================================
  // Readout and backpressure
  // ============================================================

  task automatic test_readout();
    run_case("random_n1", READY_HIGH, 1'b1);
    run_case("decay_n4", READY_HIGH, 1'b0);
  endtask

  task automatic test_backpressure();
    run_case("random_n3", READY_RANDOM, 1'b0);
    run_case("offscreen", READY_RANDOM, 1'b0);

    // Own records, decayed then cleared under backpressure
    set_scale(16, 80);
    set_acquisition(3, 17, 1'b0);
    for (int r = 0; r < 2; r++) begin
      build_random_record(3);
      capture_record(1'b1, 1'b1, "backpressure record");
    end
    wait_all_drawn("backpressure records");
    ready_mode = READY_RANDOM;
    drain_and_check(1, 2, "backpressure decay");
    drain_and_check(0, 0, "backpressure clear");
    ready_mode = READY_HIGH;
  endtask

  // ============================================================
  // Power virus
  // ============================================================

  // Counters one increment below a carry through all 16 bits or through the low 8, in
  // alternate columns of each partition. Each bank then reads, carries and writes other data in
  // every cycle, so its data nets and incrementer toggle as well.
  localparam int VIRUS_COUNT_EVEN = 16'h7FFF;
  localparam int VIRUS_COUNT_ODD  = 16'h807F;

  // A round of 16 records at N = 1, record r on stripe r, hits every counter once, except
  // seven of each stripe's eight in column 255, whose one segment pairs the last sample with
  // itself. Three more records keep capture and the partitions busy past the round.
  localparam int VIRUS_ROUND   = 16;
  localparam int VIRUS_RECORDS = 19;
  localparam int VIRUS_PERIOD  = 64;

  // Samples alternate between the first and last rows of the stripe
  function automatic bit [63:0] stripe_word(int stripe);
    return word_of_rows(8 * stripe, 8 * stripe + 7, 8 * stripe, 8 * stripe + 7,
                        8 * stripe, 8 * stripe + 7, 8 * stripe, 8 * stripe + 7);
  endfunction

  function automatic longint bank_write_total();
    longint total;
    total = 0;
    for (int k = 0; k < BANKS; k++)
      total = total + longint'(bank_writes[k]);
    return total;
  endfunction

  function automatic longint capture_write_total();
    longint total;
    total = 0;
    for (int k = 0; k < 4; k++)
      total = total + longint'(capture_writes[k]);
    return total;
  endfunction

  task automatic test_virus();
    longint round_writes;
    longint writes_mark;
    longint stream_start;
    longint from_time;
    longint from_cycle;
    longint from_captures;
    longint start_cycle;
    longint to_time;
    longint window_cycles;
    longint window_writes;
    longint window_captures;

    set_scale(0, 32);
    ahb_write(REG_HOLDOFF, 32'h0);

    // Counters preloaded
    // Hits would take 32,767 rounds of 1,024 cycles to reach these values, so the bank models load them.
    for (int c = 0; c < 256; c++)
      for (int r = 0; r < 128; r++)
        raster[c][r] = ((c / 4) % 2 == 0) ? VIRUS_COUNT_EVEN : VIRUS_COUNT_ODD;
    preload_raster(0, 127);
    mark_bank_accesses();

    // Records booked ahead, the round's bank writes apart
    round_writes = 0;
    for (int j = 0; j < VIRUS_RECORDS; j++) begin
      record_words.delete();
      for (int k = 0; k < 32; k++)
        record_words.push_back(stripe_word(j % VIRUS_ROUND));
      model_add_record(1, config_offset, config_gain, 1);
      if (j == VIRUS_ROUND - 1)
        for (int k = 0; k < BANKS; k++)
          round_writes = round_writes + stripe_writes[k];
    end
    $display("INFO virus: counters at 0x%04h and 0x%04h, %0d records at N=1 on stripes 0 to %0d in turn, a trigger every %0d cycles",
             VIRUS_COUNT_EVEN, VIRUS_COUNT_ODD, VIRUS_RECORDS, VIRUS_ROUND - 1, VIRUS_PERIOD);

    // Continuous capture
    // With PRETRIGGER = 31 a record is the 32 words up to its trigger, and its capture runs
    // from the cycle after the previous trigger. The first half of each period is overwritten
    // before the trigger, and its words alternate between all-zero and all-one samples to
    // toggle the capture data path.
    set_acquisition(1, 31, 1'b1);
    wait_status(STATUS_CAPTURING, STATUS_CAPTURING, 4000, "virus capture start");
    stream_start = stream_taken;
    for (int j = 0; j < VIRUS_RECORDS; j++)
      for (int k = 0; k < VIRUS_PERIOD; k++)
        if (k < VIRUS_PERIOD - 32)
          stream_queue.push_back({1'b0, (k % 2 == 0) ? 64'h0 : ~64'h0});
        else
          stream_queue.push_back({k == VIRUS_PERIOD - 1, stripe_word(j % VIRUS_ROUND)});

    // Window start
    // The window runs from the falling edge before the round's first bank write to the
    // falling edge after its last, as the bank models count them.
    writes_mark = bank_write_total();
    start_cycle = smp_cycle;
    @(negedge clk_smp);
    from_time     = $time;
    from_cycle    = smp_cycle;
    from_captures = capture_write_total();
    while (bank_write_total() == writes_mark) begin
      from_time     = $time;
      from_cycle    = smp_cycle;
      from_captures = capture_write_total();
      @(negedge clk_smp);
      if (smp_cycle - start_cycle > 4 * VIRUS_PERIOD) begin
        fail("virus: no bank write after the first trigger");
        break;
      end
    end
    $display("FIGURE virus_from_ns %0d", from_time);

    // Window end
    while (bank_write_total() - writes_mark < round_writes) begin
      @(negedge clk_smp);
      if (smp_cycle - from_cycle > 2 * VIRUS_ROUND * VIRUS_PERIOD) begin
        fail($sformatf("virus: %0d of the round's %0d bank writes", bank_write_total() - writes_mark,
                       round_writes));
        break;
      end
    end
    to_time = $time;
    $display("FIGURE virus_to_ns %0d", to_time);

    window_cycles   = smp_cycle - from_cycle;
    window_writes   = bank_write_total() - writes_mark;
    window_captures = capture_write_total() - from_captures;
    $display("INFO virus window: %0d cycles, %0d bank writes (%0.3f per bank and cycle), %0d capture RAM writes (%0.3f per cycle)",
             window_cycles, window_writes, real'(window_writes) / real'(window_cycles * BANKS), window_captures,
             real'(window_captures) / real'(window_cycles));
    if (window_writes != round_writes)
      fail($sformatf("virus window holds %0d bank writes, its round %0d", window_writes, round_writes));
    if (window_cycles != VIRUS_ROUND * VIRUS_PERIOD)
      fail($sformatf("virus window takes %0d cycles, its round %0d", window_cycles, VIRUS_ROUND * VIRUS_PERIOD));
    if (window_captures != 2 * window_cycles)
      fail($sformatf("virus window holds %0d capture RAM writes in %0d cycles, full rate is two a cycle",
                     window_captures, window_cycles));

    // ENABLE falls while the last record is captured, which then ends at its trigger
    while (stream_taken < stream_start + (VIRUS_RECORDS - 1) * VIRUS_PERIOD + 8)
      @(negedge clk_smp);
    set_acquisition(1, 31, 1'b0);
    stream_wait_empty();
    wait_all_drawn("virus records");
    wait_status(STATUS_CAPTURING | STATUS_DRAWING, 32'h0, 4000, "virus: acquisition idle");
    drain_and_check(0, 0, "virus frame");
    check_bank_accesses(1, "virus bank accesses");
    long_stripe_run();
  endtask

  // Every counter of stripe 0 in the even local columns of every partition passes 4096
  task automatic long_stripe_run();
    bit [7:0] samples[8];
    int       first;
    int       count;
    longint   start;

    // Columns 8k to 8k+3 draw rows 0 to 7 and the rest lie wholly below the screen
    set_scale(8, 64);
    samples = '{8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0};
    samples[1] = sample_for_row(7, config_offset, config_gain);
    samples[3] = samples[1];
    if (scale_sample(8'd0, config_offset, config_gain) != 8'h80)
      fail("sample 0 is not below the screen");
    start_periodic(pack_word(samples), 1, 0);

    read_record_count(first);
    start = smp_cycle;
    forever begin
      smp_wait(2000);
      read_record_count(count);
      if (((count - first) & 16'hFFFF) >= LONG_RUN_RECORDS)
        break;
      if (smp_cycle - start > 80 * LONG_RUN_RECORDS) begin
        fail($sformatf("long stripe run drew %0d records in %0d cycles", (count - first) & 16'hFFFF,
                       smp_cycle - start));
        break;
      end
    end
    $display("INFO long stripe run: %0d records in %0d cycles", (count - first) & 16'hFFFF, smp_cycle - start);
    stop_periodic("long stripe run");
    drain_and_check(0, 0, "long stripe run");
  endtask

  // ============================================================
  // Pipeline hazards
  // ============================================================

  int hazard_steps[16] = '{0, 1, -1, 2, 3, 4, -4, 8, -8, 12, 16, 20, 24, 32, 7, -7};

  function automatic int clamp_row(int row);
    return (row < 0) ? 0 : ((row > 127) ? 127 : row);
  endfunction

  // Every column returns to its base row, so each column repeats words at chosen distances
  function automatic void build_hazard_record(int spc, int base, bit random_interior);
    int row;
    for (int c = 0; c < 256; c++)
      for (int j = 0; j < spc; j++) begin
        if (j == 0)
          row = base;
        else if (!random_interior)
          row = base + hazard_steps[(c + j) % 16];
        else if (c % 4 == 0)
          row = (j % 2 == 1) ? base + hazard_steps[(c / 4) % 16] : base;
        else
          row = base + hazard_steps[random_range(0, 15)];
        record_samples[spc * c + j] = sample_for_row(clamp_row(row), config_offset, config_gain);
      end
    build_record_from_samples(spc);
  endfunction

  // Long segments everywhere keep every queue full
  function automatic void build_long_record();
    for (int i = 0; i < 256; i++)
      record_samples[i] = sample_for_row((i % 2 == 0) ? 0 : 127, config_offset, config_gain);
    build_record_from_samples(1);
  endfunction

  // Only the first four columns are drawn, in stripe 0
  function automatic void build_head_record();
    for (int i = 0; i < 256; i++)
      record_samples[i] = 8'd0;
    record_samples[0] = sample_for_row(0, config_offset, config_gain);
    record_samples[1] = sample_for_row(1, config_offset, config_gain);
    record_samples[2] = sample_for_row(0, config_offset, config_gain);
    record_samples[3] = sample_for_row(1, config_offset, config_gain);
    build_record_from_samples(1);
  endfunction

  // Only the last columns are drawn, ending in stripe 15
  function automatic void build_tail_record();
    for (int i = 0; i < 256; i++)
      record_samples[i] = 8'd0;
    record_samples[252] = sample_for_row(126, config_offset, config_gain);
    record_samples[253] = sample_for_row(127, config_offset, config_gain);
    record_samples[254] = sample_for_row(126, config_offset, config_gain);
    record_samples[255] = sample_for_row(127, config_offset, config_gain);
    build_record_from_samples(1);
  endfunction

  task automatic test_hazards();
    bit [63:0] held_first[$];
    bit [63:0] held_second[$];
    bit [31:0] status;

    // Same word at distances 1 to 5, with idle and other-address gaps
    set_scale(64, 64);
    ahb_write(REG_HOLDOFF, 32'h0);
    set_acquisition(2, 0, 1'b0);
    build_hazard_record(2, 60, 1'b0);
    capture_record(1'b1, 1'b1, "hazard N=2 row 60");
    build_hazard_record(2, 61, 1'b0);
    capture_record(1'b1, 1'b1, "hazard N=2 row 61");
    set_acquisition(8, 40, 1'b0);
    build_hazard_record(8, 60, 1'b1);
    capture_record(1'b1, 1'b1, "hazard N=8 row 60");
    build_hazard_record(8, 123, 1'b1);
    capture_record(1'b1, 1'b1, "hazard N=8 row 123");
    set_acquisition(4, 255, 1'b0);
    build_hazard_record(4, 6, 1'b1);
    capture_record(1'b1, 1'b1, "hazard N=4 row 6");
    wait_all_drawn("hazard records");

    // Drain taken with the first drained word in flight
    set_acquisition(1, 0, 1'b0);
    build_long_record();
    capture_record(1'b1, 1'b1, "long record");
    build_head_record();
    capture_record(1'b1, 1'b1, "head record");
    wait_all_drawn("head record");
    ahb_write(REG_DRAIN_CONFIG, 32'h0);
    expect_from_model();
    drain_start = readout_log.size();
    issue_drain();

    // Records captured while the drain runs keep the N and scale of their capture
    set_acquisition(2, 3, 1'b0);
    build_random_record(2);
    held_first = record_words;
    capture_record(1'b1, 1'b0, "record held at N=2");
    wait_status(STATUS_CAPTURING, 32'h0, 20000, "held record captured");
    set_acquisition(8, 100, 1'b0);
    set_scale(0, 32);
    smp_wait(40);
    build_random_record(8);
    held_second = record_words;
    capture_record(1'b1, 1'b0, "record held at N=8");
    ahb_read(REG_STATUS, status);
    if (!status[5])
      fail("STATUS.DRAINING is 0 while the drain runs");
    collect_drain(drain_start, 120000, "drain after head record");
    model_drain(0, 0);
    check_frame_records("drain after head record");
    record_words = held_first;
    model_add_record(2, 8'd64, 8'd64, 1);
    record_words = held_second;
    model_add_record(8, 8'd0, 8'd32, 1);
    wait_all_drawn("held records");

    // Drain taken with the last drained word in flight
    set_scale(64, 64);
    set_acquisition(1, 0, 1'b0);
    build_long_record();
    capture_record(1'b1, 1'b1, "long record");
    build_tail_record();
    capture_record(1'b1, 1'b1, "tail record");
    wait_all_drawn("tail record");
    drain_and_check(0, 0, "drain after tail record");

    run_case("steep_n8", READY_HIGH, 1'b0);
    test_saturation();
  endtask

  // ============================================================
  // Saturation
  // ============================================================

  // Each column steps between the two rows of one bank word, so its eight segments at N = 8
  // increment that word in consecutive cycles through the forward path
  function automatic void build_pair_record();
    int row;
    for (int c = 0; c < 256; c++)
      for (int j = 0; j < 8; j++) begin
        row = 2 * (c % 64) + j % 2;
        record_samples[8 * c + j] = sample_for_row(row, config_offset, config_gain);
      end
    build_record_from_samples(8);
  endfunction

  // Counters that a drain must read as 65,535, from the bench model
  task automatic expect_saturated(int least, string what);
    int count;
    count = 0;
    for (int c = 0; c < 256; c++)
      for (int r = 0; r < 128; r++)
        if (raster[c][r] == 65535)
          count = count + 1;
    $display("INFO %s: %0d counters at 65535", what, count);
    if (count < least)
      fail($sformatf("%s: only %0d counters reach 65535, the run needs %0d", what, count, least));
  endtask

  // A counter gains at most one hit every 32 cycles from the ports, so the counters are loaded
  // close to 65,535 through the bank models and then drawn over
  task automatic test_saturation();
    if (!model_is_zero())
      drain_and_check(0, 0, "drain before the saturation run");
    set_scale(0, 32);
    ahb_write(REG_HOLDOFF, 32'h0);
    preload_counters(0, 127, 0);

    // Forward path: the same word at distances 1 to 3 crosses 65,535
    set_acquisition(8, 0, 1'b0);
    build_pair_record();
    capture_record(1'b1, 1'b1, "pair record over full counters");
    build_pair_record();
    capture_record(1'b1, 1'b1, "second pair record over full counters");
    build_hazard_record(8, 60, 1'b1);
    capture_record(1'b1, 1'b1, "hazard record over full counters");
    set_acquisition(2, 0, 1'b0);
    build_random_record(2);
    capture_record(1'b1, 1'b1, "random record over full counters");
    wait_all_drawn("records over full counters");
    expect_saturated(1500, "records over full counters");
    drain_and_check(1, 0, "saturated raster drained by decay with shift 0");

    // Saturated words read back from the banks stay at 65,535, then a clear drain
    set_acquisition(1, 0, 1'b0);
    build_random_record(1);
    capture_record(1'b1, 1'b1, "random record over saturated counters");
    set_acquisition(8, 0, 1'b0);
    build_pair_record();
    capture_record(1'b1, 1'b1, "pair record over saturated counters");
    wait_all_drawn("records over saturated counters");
    expect_saturated(1500, "records over saturated counters");
    drain_and_check(0, 0, "saturated raster drained by clear");

    // Upper half full again and decayed, lower half shows the clear
    preload_counters(64, 127, 17);
    build_pair_record();
    capture_record(1'b1, 1'b1, "pair record over the full upper half");
    wait_all_drawn("record over the full upper half");
    expect_saturated(300, "record over the full upper half");
    drain_and_check(1, 4, "saturated raster drained by decay with shift 4");
    drain_and_check(0, 0, "decayed raster drained by clear");
  endtask

  // ============================================================
  // Resets
  // ============================================================

  task automatic test_resets();
    bit [31:0] value;
    bit [31:0] status;
    bit [23:0] mbist;
    int        count;
    int        first_count;
    int        received;
    bit        enable;
    bit        unused;
    bit        traffic_stop;

    status_through_smp_reset();

    // Clear sweep after rst_smp_n alone while idle
    mark_bank_accesses();
    pulse_smp_reset(4);
    after_smp_reset("rst_smp_n while idle");
    check_sweep_accesses("clear sweep after rst_smp_n");
    test_reset_release();

    // rst_smp_n alone in mid-drain, with a capture waiting and a command crossing
    set_scale(10, 40);
    set_acquisition(2, 3, 1'b0);
    ahb_write(REG_HOLDOFF, 32'd5);
    ahb_write(REG_DRAIN_CONFIG, 32'h11);
    for (int r = 0; r < 3; r++) begin
      build_random_record(2);
      capture_record(1'b1, 1'b1, "record before rst_smp_n");
    end
    wait_all_drawn("records before rst_smp_n");
    expect_from_model();
    ready_mode  = READY_RANDOM;
    drain_start = readout_log.size();
    issue_drain();
    ahb_write(REG_COMMAND, COMMAND_SINGLE);
    while (readout_log.size() < drain_start + 1500)
      @(negedge clk_smp);
    fork
      pulse_smp_reset(4);
      begin
        #(3.0);
        ahb_write(REG_COMMAND, COMMAND_DRAIN);
      end
    join
    received = readout_log.size() - drain_start;
    if (received >= FRAME_WORDS)
      fail("drain completed across rst_smp_n");
    for (int w = 0; w < received && w < FRAME_WORDS; w++)
      if (readout_log[drain_start + w] != expected_words[w]) begin
        fail($sformatf("word %0d before rst_smp_n is %016h, expected %016h", w,
                       readout_log[drain_start + w], expected_words[w]));
        break;
      end
    ready_mode = READY_HIGH;

    // Configuration write in the first hclk cycle after the release
    set_scale(12, 44);
    after_smp_reset("rst_smp_n alone");
    ahb_read(REG_STATUS, status);
    if (!status[8])
      fail("STATUS.CANCELLED is 0 after a command crossed into rst_smp_n");
    ahb_write(REG_STATUS, STATUS_CANCELLED);
    expect_register(REG_STATUS, STATUS_CANCELLED, 32'h0, "CANCELLED cleared by writing 1");
    expect_register(REG_ACQ_CONFIG, MASK_ACQ_CONFIG, 32'h00000301, "ACQ_CONFIG after rst_smp_n");
    expect_register(REG_SCALE, MASK_SCALE, 32'h00002C0C, "SCALE after rst_smp_n");
    expect_register(REG_HOLDOFF, MASK_HOLDOFF, 32'd5, "HOLDOFF after rst_smp_n");
    expect_register(REG_DRAIN_CONFIG, MASK_DRAIN_CONFIG, 32'h11, "DRAIN_CONFIG after rst_smp_n");
    expect_register(REG_RECORD_COUNT, 32'hFFFF, 32'h0, "RECORD_COUNT after rst_smp_n");
    expect_register(REG_FRAME_RECORDS, 32'hFFFF, 32'h0, "FRAME_RECORDS after rst_smp_n");

    // Neither the cancelled command nor the lost SINGLE acts, and ENABLE stays 0
    periodic_word = word_of_rows(30, 31, 32, 33, 34, 35, 36, 37);
    periodic_on   = 1'b1;
    smp_wait(600);
    periodic_on   = 1'b0;
    expect_register(REG_RECORD_COUNT, 32'hFFFF, 32'h0, "no record after rst_smp_n");

    // The restored configuration draws records and drains by decay
    for (int r = 0; r < 2; r++) begin
      build_random_record(2);
      capture_record(1'b1, 1'b1, "record after rst_smp_n");
    end
    wait_all_drawn("records after rst_smp_n");
    expect_from_model();
    drain_start = readout_log.size();
    issue_drain();
    collect_drain(drain_start, 120000, "first drain after rst_smp_n");
    model_drain(1, 1);
    check_frame_records("first drain after rst_smp_n");
    expect_from_model();
    drain_start = readout_log.size();
    issue_drain();
    collect_drain(drain_start, 120000, "decayed drain after rst_smp_n");
    model_drain(1, 1);
    check_frame_records("decayed drain after rst_smp_n");

    // trst_n alone in mid-shift while acquisition runs
    set_scale(40, 64);
    set_acquisition(1, 2, 1'b0);
    ahb_write(REG_DRAIN_CONFIG, 32'h0);
    drain_and_check(0, 0, "clearing drain");
    start_periodic(word_of_rows(40, 40, 40, 40, 40, 40, 40, 40), 1, 2);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    repeat (10) tap_step(1'b0, 1'b1, unused);
    pulse_tap_reset(2);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    check_idcode("first access after trst_n");

    // hresetn alone during AHB traffic, a write inside the reset, a write in the first cycle after
    traffic_stop = 1'b0;
    fork
      begin
        ahb_ignore_results = 1'b1;
        for (int k = 0; k < 40 && !traffic_stop; k++)
          ahb_read(REG_STATUS, value);
      end
      begin
        smp_wait(30);
        @(negedge hclk);
        #(2.7);
        hresetn      = 1'b0;
        ahb_abort    = 1'b1;
        traffic_stop = 1'b1;
        while (ahb_busy)
          @(negedge hclk);
        ahb_abort = 1'b0;
        ahb_write(REG_HOLDOFF, 32'hA5A51234);
        repeat (2) @(negedge hclk);
        hresetn = 1'b1;
        @(negedge hclk);
        ahb_write(REG_DRAIN_CONFIG, 32'h50);
        ahb_ignore_results = 1'b0;
      end
    join
    expect_register(REG_DRAIN_CONFIG, MASK_DRAIN_CONFIG, 32'h50, "write in the first cycle after hresetn");
    expect_register(REG_HOLDOFF, MASK_HOLDOFF, 32'h0, "write during hresetn is ignored");
    expect_register(REG_ACQ_CONFIG, MASK_ACQ_CONFIG, 32'h0, "ACQ_CONFIG after hresetn");
    expect_register(REG_SCALE, MASK_SCALE, 32'h2000, "SCALE after hresetn");
    expect_register(REG_STATUS, STATUS_CANCELLED | STATUS_READY, STATUS_READY, "STATUS after hresetn");
    expect_register(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID after hresetn");
    config_spc        = 1;
    config_pretrigger = 0;
    config_offset     = 8'd0;
    config_gain       = 8'd32;

    // Acquisition stops once the reset values arrive
    read_record_count(first_count);
    forever begin
      smp_wait(400);
      read_record_count(count);
      if (count == first_count)
        break;
      first_count = count;
    end
    wait_status(STATUS_CAPTURING | STATUS_DRAWING, 32'h0, 4000, "acquisition stopped by hresetn");
    book_periodic(count, 1);
    periodic_on = 1'b0;
    build_random_record(1);
    capture_record(1'b0, 1'b1, "record at reset configuration");
    drain_and_check(0, 5, "drain after hresetn");

    // rst_smp_n at its minimum length in each cycle of a configuration update
    periodic_word = word_of_rows(40, 40, 40, 40, 40, 40, 40, 40);
    periodic_on   = 1'b1;
    for (int k = 0; k < 16; k++) begin
      enable = (k % 2 == 0);
      ahb_write(REG_ACQ_CONFIG, {15'h0, enable, 16'h0});
      smp_wait(k);
      pulse_smp_reset(4);
      after_smp_reset($sformatf("rst_smp_n %0d cycles into an update", k));
      expect_register(REG_ACQ_CONFIG, MASK_ACQ_CONFIG, {15'h0, enable, 16'h0},
                      $sformatf("ACQ_CONFIG with rst_smp_n %0d cycles into its update", k));
      smp_wait(400);
      read_record_count(count);
      if (enable && count == 0)
        fail($sformatf("ENABLE=1 not in force after rst_smp_n %0d cycles into its update", k));
      if (!enable && count != 0)
        fail($sformatf("ENABLE=0 not in force after rst_smp_n %0d cycles into its update", k));
    end
    wait_status(STATUS_CAPTURING | STATUS_DRAWING, 32'h0, 4000, "acquisition idle");
    model_clear();
    model_records    = count;
    model_frame_mark = 0;
    frame_queue.delete();

    // trst_n at its minimum length in each cycle of a BIST enable crossing
    for (int k = 0; k < 4; k++) begin
      tap_instruction(IR_MBIST);
      mbist_access(1'b1, 1'b0, mbist);
      repeat (k) tap_step(1'b0, 1'b0, unused);
      pulse_tap_reset(2);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      wait_status(STATUS_BIST | STATUS_BUSY, 32'h0, 6000, $sformatf("BIST ended by trst_n %0d cycles in", k));
    end
    check_idcode("IDCODE after BIST crossings");

    // hresetn at its minimum length in each cycle of a configuration update
    for (int k = 0; k < 8; k++) begin
      ahb_write(REG_ACQ_CONFIG, 32'h00010000);
      repeat (k) @(negedge hclk);
      pulse_ahb_reset(4);
      @(negedge hclk);
      expect_register(REG_ACQ_CONFIG, MASK_ACQ_CONFIG, 32'h0,
                      $sformatf("ACQ_CONFIG with hresetn %0d cycles into its update", k));
      smp_wait(300);
      read_record_count(first_count);
      smp_wait(300);
      read_record_count(count);
      if (count != first_count)
        fail($sformatf("acquisition still runs after hresetn %0d cycles into an update", k));
    end
    wait_status(STATUS_CAPTURING | STATUS_DRAWING, 32'h0, 4000, "acquisition idle after hresetn");
    book_periodic(count, 1);
    periodic_on = 1'b0;
    drain_and_check(0, 0, "drain after minimum-length resets");

    // Records captured during the clear sweep are drawn once it ends
    start_periodic(word_of_rows(3, 60, 17, 122, 41, 8, 95, 70), 1, 0);
    smp_wait(200);
    pulse_smp_reset(4);
    after_smp_reset("rst_smp_n during acquisition");
    stop_periodic("records captured during the clear sweep");
    drain_and_check(0, 0, "records captured during the clear sweep");

    // All three together from a random state
    set_scale(random_range(0, 80), random_range(20, 90));
    ahb_write(REG_HOLDOFF, random_range(0, 30));
    start_periodic({random_word(), random_word()}, random_range(1, 8), random_range(0, 255));
    smp_wait(random_range(600, 1500));
    ready_mode  = READY_RANDOM;
    drain_start = readout_log.size();
    issue_drain();
    smp_wait(random_range(20, 600));
    tap_instruction(IR_BYPASS);
    fork
      begin
        smp_wait(random_range(10, 150));
        #(random_range(0, 90) * 0.1);
        rst_smp_n = 1'b0;
        hresetn   = 1'b0;
        trst_n    = 1'b0;
        ahb_abort = 1'b1;
      end
      begin
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        repeat (40) tap_step(1'b0, 1'b1, unused);
      end
    join
    fork
      begin repeat (4) @(negedge clk_smp); rst_smp_n = 1'b1; end
      begin repeat (4) @(negedge hclk); hresetn = 1'b1; end
      begin repeat (2) @(negedge tck); trst_n = 1'b1; end
    join
    while (ahb_busy)
      @(negedge hclk);
    ahb_abort   = 1'b0;
    repeat (2) @(negedge hclk);
    ready_mode  = READY_HIGH;
    periodic_on = 1'b0;
    config_spc        = 1;
    config_pretrigger = 0;
    config_offset     = 8'd0;
    config_gain       = 8'd32;
    after_smp_reset("all resets together");
    expect_register(REG_ACQ_CONFIG, 32'hFFFFFFFF, 32'h0, "ACQ_CONFIG after all resets");
    expect_register(REG_SCALE, 32'hFFFFFFFF, 32'h2000, "SCALE after all resets");
    expect_register(REG_HOLDOFF, 32'hFFFFFFFF, 32'h0, "HOLDOFF after all resets");
    expect_register(REG_DRAIN_CONFIG, 32'hFFFFFFFF, 32'h0, "DRAIN_CONFIG after all resets");
    expect_register(REG_RECORD_COUNT, 32'hFFFF, 32'h0, "RECORD_COUNT after all resets");
    expect_register(REG_FRAME_RECORDS, 32'hFFFF, 32'h0, "FRAME_RECORDS after all resets");
    expect_register(REG_STATUS, 32'h17F, STATUS_READY, "STATUS after all resets");
    tap_reset_by_tms();
    check_idcode("IDCODE after all resets");
    drain_and_check(0, 0, "raster after all resets");
    all_resets_on_one_edge();
  endtask

  // ============================================================
  // First edges after a reset release
  // ============================================================
  // Edge 0 is the first rising edge of a port's clock after its reset rises.

  localparam int READOUT_FIRST_EDGE = 1043;
  localparam int CONFIG_EDGE_LOW    = 11;
  localparam int CONFIG_EDGE_HIGH   = 12;
  localparam int RELEASE_WORDS      = 80;
  localparam int RELEASE_TRIGGERS   = 12;

  // Word sampled on edge e after the release, every sample on row e + 20 at the reset scale
  function automatic bit [63:0] release_word(int edge_index);
    bit [7:0] samples[8];
    for (int j = 0; j < 8; j++)
      samples[j] = 8'(2 * (edge_index + 20));
    return pack_word(samples);
  endfunction

  // Stream across an hresetn, its trigger word placed so that the record holds the switch
  localparam int       SWITCH_WORDS      = 48;
  localparam int       SWITCH_TRIGGER    = 24;
  localparam int       SWITCH_PRETRIGGER = 16;
  localparam bit [7:0] SWITCH_OFFSET     = 8'd20;
  localparam bit [7:0] SWITCH_GAIN       = 8'd48;

  // Word e of that stream, every sample at 80 + e
  function automatic bit [63:0] switch_word(int index);
    bit [7:0] samples[8];
    for (int j = 0; j < 8; j++)
      samples[j] = 8'(80 + index);
    return pack_word(samples);
  endfunction

  // Each word of the record is read from its first column, where its flat segment hits one row.
  // Words sampled from the switch edge on must carry the reset SCALE in full. The three before it are
  // still in the scaler at the switch, so each must show the old OFFSET, the old GAIN or both.
  task automatic check_scale_switch(longint first_edge, longint switch_edge, string what);
    bit [63:0] observed[FRAME_WORDS];
    bit [7:0]  sample;
    bit [7:0]  old_code;
    bit [7:0]  old_offset_code;
    bit [7:0]  old_gain_code;
    bit [7:0]  reset_code;
    int        row;
    int        rows_hit;
    int        start;
    int        wrong;
    longint    word_edge;
    longint    first_reset;

    wait_record_count(1, 4000, {what, ": record across the switch"});
    wait_status(STATUS_CAPTURING | STATUS_DRAWING, 32'h0, 4000, {what, ": capture stopped by ENABLE = 0"});
    readout_allowed = readout_allowed + FRAME_WORDS;
    drain_start     = readout_log.size();
    ahb_write(REG_COMMAND, COMMAND_DRAIN);
    while (readout_log.size() < drain_start + FRAME_WORDS)
      @(negedge clk_smp);
    for (int w = 0; w < FRAME_WORDS; w++)
      observed[w] = readout_log[drain_start + w];

    // Record window against the switch edge
    start = SWITCH_TRIGGER - SWITCH_PRETRIGGER;
    if (switch_edge - first_edge < start + 4 || switch_edge - first_edge > start + 31)
      fail($sformatf("%s: switch edge %0d is word %0d of the stream, outside the record", what, switch_edge,
                     switch_edge - first_edge));

    // Row of each record word
    wrong       = 0;
    first_reset = first_edge + start;
    record_words.delete();
    for (int w = 0; w < 32; w++) begin
      sample          = 8'(80 + start + w);
      word_edge       = first_edge + start + w;
      old_code        = scale_sample(sample, SWITCH_OFFSET, SWITCH_GAIN);
      old_offset_code = scale_sample(sample, SWITCH_OFFSET, 8'd32);
      old_gain_code   = scale_sample(sample, 8'd0, SWITCH_GAIN);
      reset_code      = scale_sample(sample, 8'd0, 8'd32);
      if (reset_code == old_code || reset_code == old_offset_code || reset_code == old_gain_code)
        fail($sformatf("%s: sample %0d does not tell the reset SCALE from the old one", what, sample));
      rows_hit = 0;
      row      = 0;
      for (int r = 0; r < 128; r++)
        if (observed[256 * w + r][15:0] != 16'h0) begin
          rows_hit = rows_hit + 1;
          row      = r;
        end
      if (rows_hit != 1 || observed[256 * w + row][15:0] != 16'h1) begin
        wrong = wrong + 1;
        fail($sformatf("%s: column %0d holds %0d rows, expected one hit", what, 8 * w, rows_hit));
      end else if (word_edge >= switch_edge ? row != reset_code :
                   word_edge >= switch_edge - 3 ? (row != old_code && row != old_offset_code && row != old_gain_code) :
                   row != old_code) begin
        wrong = wrong + 1;
        fail($sformatf("%s: word of clk_smp edge %0d (switch edge %0d) is on row %0d, old SCALE %0d, reset SCALE %0d",
                       what, word_edge, switch_edge, row, old_code, reset_code));
      end
      if (row != reset_code)
        first_reset = word_edge + 1;
      record_words.push_back({8{8'(row)}});
    end
    $display("INFO %s: reset SCALE in force from the word of clk_smp edge %0d, the third after hclk edge 4 is %0d",
             what, first_reset, switch_edge);

    // The whole frame against the record as read
    model_clear();
    model_add_record(1, 8'd0, 8'd64, 1);
    for (int w = 0; w < FRAME_WORDS && wrong == 0; w++)
      if (observed[w] != model_word(w)) begin
        wrong = wrong + 1;
        fail($sformatf("%s: word %0d of the drain is %016h, expected %016h", what, w, observed[w], model_word(w)));
      end
    model_drain(0, 0);
    model_records    = 1;
    model_frame_mark = 1;
    wait_status(STATUS_DRAINING | STATUS_DRAIN_PEND, 32'h0, 4000, {what, ": drain of the record across the switch"});
  endtask

  // A DRAIN sent once READY is back reaches clk_smp before the clear sweep ends, so the first word
  // of the cleared raster leaves on a fixed edge
  task automatic check_readout_release(string what);
    longint edge_index;
    model_clear();
    model_records    = 0;
    model_frame_mark = 0;
    frame_queue.delete();
    readout_allowed  = readout_log.size();
    ready_mode       = READY_HIGH;
    // STATUS lags by three hclk cycles, so an earlier read can still show READY from before the reset
    repeat (4) @(negedge hclk);
    wait_status(STATUS_READY, STATUS_READY, 400, {what, ": READY after the release"});
    expect_from_model();
    drain_start = readout_log.size();
    issue_drain();
    if (smp_cycle - smp_release_cycle > READOUT_FIRST_EDGE - 100)
      fail($sformatf("%s: DRAIN sent %0d cycles after the release, too late for the check", what,
                     smp_cycle - smp_release_cycle));
    collect_drain(drain_start, 20000, what);
    edge_index = drain_first_time - smp_release_cycle;
    $display("INFO %s: first readout word on clk_smp edge %0d", what, edge_index);
    if (edge_index != READOUT_FIRST_EDGE)
      fail($sformatf("%s: first readout word on clk_smp edge %0d, expected edge %0d", what, edge_index,
                     READOUT_FIRST_EDGE));
    check_frame_records(what);
    wait_status(STATUS_DRAINING | STATUS_DRAIN_PEND | STATUS_BUSY, 32'h0, 4000, {what, ": drain end"});
  endtask

  // STATUS through a long rst_smp_n and the clear sweep after it. A read is judged by the hclk edge
  // that ends its data phase, and a change at clk_smp may take three hclk cycles to show there.
  localparam int SWEEP_END_EDGE    = 1029;
  localparam int LONG_RESET_CYCLES = 40;
  localparam int RESET_READ_STEP   = 10;
  localparam int SWEEP_READ_STEP   = 20;
  localparam int SWEEP_READ_CYCLES = 1100;

  task automatic status_through_smp_reset();
    bit [31:0] status;
    realtime   asserted;
    realtime   released;
    realtime   edge_zero;
    realtime   sampled;
    longint    start;
    int        edge_index;
    int        judged;
    int        ready_low;
    int        ready_high;
    int        busy_high;
    int        busy_low;
    bit        ready_seen;

    expect_register(REG_STATUS, 32'h7F, STATUS_READY, "STATUS before a long rst_smp_n");

    // Reads every ten cycles while the reset is held
    @(negedge clk_smp);
    #(1.3);
    rst_smp_n = 1'b0;
    asserted  = $realtime;
    start     = smp_cycle;
    judged    = 0;
    fork
      begin
        repeat (LONG_RESET_CYCLES) @(negedge clk_smp);
        rst_smp_n = 1'b1;
        released  = $realtime;
      end
      for (int k = 0; k < LONG_RESET_CYCLES / RESET_READ_STEP; k++) begin
        while (smp_cycle < start + k * RESET_READ_STEP)
          @(negedge clk_smp);
        ahb_read(REG_STATUS, status);
        sampled = $realtime - hclk_period / 2.0;
        if (sampled >= asserted + 3 * hclk_period) begin
          judged = judged + 1;
          if ((status & 32'h7F) != STATUS_BUSY)
            fail($sformatf("STATUS reads 0x%03h %0.1f ns into rst_smp_n, expected 0x002 in bits 6:0",
                           status & 32'h17F, sampled - asserted));
        end
      end
    join
    if (judged < 3)
      fail($sformatf("only %0d STATUS reads judged inside rst_smp_n", judged));

    // Reads every twenty cycles through the clear sweep
    readout_quiet = 1'b1;
    edge_zero     = released + smp_period / 2.0;
    start         = smp_cycle;
    ready_seen    = 1'b0;
    ready_low     = 0;
    ready_high    = 0;
    busy_high     = 0;
    busy_low      = 0;
    for (int k = 0; k * SWEEP_READ_STEP < SWEEP_READ_CYCLES; k++) begin
      while (smp_cycle < start + k * SWEEP_READ_STEP)
        @(negedge clk_smp);
      ahb_read(REG_STATUS, status);
      sampled    = $realtime - hclk_period / 2.0;
      edge_index = int'($floor((sampled - edge_zero) / smp_period));

      if ((status & 32'h7C) != 32'h0)
        fail($sformatf("STATUS reads 0x%03h after clk_smp edge %0d of the release, expected bits 6:2 at 0",
                       status & 32'h17F, edge_index));

      // READY
      if (sampled < edge_zero + CONFIG_EDGE_LOW * smp_period) begin
        ready_low = ready_low + 1;
        if (status[0])
          fail($sformatf("READY is 1 after clk_smp edge %0d of the release, before the configuration arrives",
                         edge_index));
      end
      if (sampled >= edge_zero + CONFIG_EDGE_HIGH * smp_period + 3 * hclk_period) begin
        ready_high = ready_high + 1;
        if (!status[0])
          fail($sformatf("READY is 0 after clk_smp edge %0d of the release", edge_index));
      end
      if (ready_seen && !status[0])
        fail($sformatf("READY falls again after clk_smp edge %0d of the release", edge_index));
      ready_seen = ready_seen | status[0];

      // BUSY
      if (sampled < edge_zero + SWEEP_END_EDGE * smp_period) begin
        busy_high = busy_high + 1;
        if (!status[1])
          fail($sformatf("BUSY is 0 after clk_smp edge %0d of the release, before the clear sweep ends",
                         edge_index));
      end
      if (sampled >= edge_zero + SWEEP_END_EDGE * smp_period + 3 * hclk_period) begin
        busy_low = busy_low + 1;
        if (status[1])
          fail($sformatf("BUSY is 1 after clk_smp edge %0d of the release, after the clear sweep", edge_index));
      end
    end
    if (ready_low == 0 || ready_high == 0 || busy_high == 0 || busy_low == 0)
      fail($sformatf("STATUS reads after rst_smp_n judged READY 0 in %0d, READY 1 in %0d, BUSY 1 in %0d, BUSY 0 in %0d",
                     ready_low, ready_high, busy_high, busy_low));
    after_smp_reset("long rst_smp_n");
  endtask

  // Address phases on hclk edges 0, 1 and 2, each writing its own register
  task automatic ahb_writes_at_release();
    ahb_count         = 3;
    ahb_addr_list[0]  = REG_SCALE;
    ahb_wdata_list[0] = 32'h00001111;
    ahb_addr_list[1]  = REG_HOLDOFF;
    ahb_wdata_list[1] = 32'h22222222;
    ahb_addr_list[2]  = REG_DRAIN_CONFIG;
    ahb_wdata_list[2] = 32'h00000030;
    for (int i = 0; i < 3; i++)
      ahb_write_list[i] = 1'b1;
    ahb_run(1'b1);
  endtask

  task automatic check_ahb_release(string what);
    if (ahb_wait_list[0] != 0 || ahb_wait_list[1] != 0)
      fail($sformatf("%s: wait states on the transfers of hclk edges 0 and 1", what));
    expect_register(REG_SCALE, MASK_SCALE, 32'h00002000, {what, ": write on hclk edge 0 ignored"});
    expect_register(REG_HOLDOFF, MASK_HOLDOFF, 32'h0, {what, ": write on hclk edge 1 ignored"});
    expect_register(REG_DRAIN_CONFIG, MASK_DRAIN_CONFIG, 32'h00000030, {what, ": write on hclk edge 2 taken"});
    config_spc        = 1;
    config_pretrigger = 0;
    config_offset     = 8'd0;
    config_gain       = 8'd32;
  endtask

  // STATUS read on every hclk edge from 0 after a release on a falling edge
  localparam int RELEASE_READS = 12;

  realtime release_edge_time[RELEASE_READS + 1];
  realtime config_arrival_time;

  task automatic status_reads_at_release();
    ahb_count = RELEASE_READS;
    for (int i = 0; i < RELEASE_READS; i++) begin
      ahb_addr_list[i]  = REG_STATUS;
      ahb_write_list[i] = 1'b0;
    end
    ahb_run(1'b1);
  endtask

  // The read of edge 1 is ignored and that of edge 2 is the first taken. Its synchronizers are still
  // refilling, so every status bit reads 0. A read whose data phase ends before the reset configuration
  // reaches clk_smp must show READY = 0, and one that ends three hclk cycles after must show READY = 1.
  task automatic check_status_release(string what);
    int      ignored;
    int      first;
    int      ready_edge;
    bit      ready;
    realtime sampled;

    ignored = 1 + edge_shift;
    first   = 2 + edge_shift;
    if (first < 0 || first >= RELEASE_READS) begin
      fail($sformatf("%s: edge_shift %0d leaves the reads of hclk edges 0 to %0d", what, edge_shift, RELEASE_READS - 1));
      return;
    end
    if ((ignored >= 0 && ahb_wait_list[ignored] != 0) || ahb_wait_list[first] != 0)
      fail($sformatf("%s: wait states on the STATUS reads of hclk edges %0d and %0d", what, ignored, first));
    if ((ahb_rdata_list[first] & 32'h17F) != 32'h0)
      fail($sformatf("%s: STATUS read on hclk edge %0d, the first taken, is 0x%03h, expected 0", what, first,
                     ahb_rdata_list[first] & 32'h17F));

    // READY against the arrival of the reset configuration
    ready_edge = -1;
    for (int e = first; e < RELEASE_READS; e++) begin
      sampled = release_edge_time[e + 1];
      ready   = ahb_rdata_list[e][0];
      if (ahb_rdata_list[e][8])
        fail($sformatf("%s: CANCELLED read on hclk edge %0d", what, e));
      if (ready && ready_edge < 0)
        ready_edge = e;
      if (!ready && ready_edge >= 0)
        fail($sformatf("%s: READY falls again on hclk edge %0d", what, e));
      if (ready && sampled < config_arrival_time)
        fail($sformatf("%s: READY read on hclk edge %0d, %0.1f ns before the reset configuration reaches clk_smp",
                       what, e, config_arrival_time - sampled));
      if (!ready && sampled >= config_arrival_time + 3 * hclk_period)
        fail($sformatf("%s: READY still 0 on hclk edge %0d, %0.1f ns after the reset configuration reached clk_smp",
                       what, e, sampled - config_arrival_time));
    end
    if (ready_edge < 0)
      fail($sformatf("%s: READY not read by hclk edge %0d", what, RELEASE_READS - 1));
    $display("INFO %s: READY first read in the transfer of hclk edge %0d, %0.1f ns after the reset configuration",
             what, ready_edge, release_edge_time[ready_edge + 1] - config_arrival_time);
  endtask

  // All three asserted in random traffic and released on one falling edge of hclk
  task automatic all_resets_on_one_edge();
    bit [31:0] value;
    bit        traffic_stop;

    set_scale(random_range(0, 80), random_range(20, 90));
    ahb_write(REG_HOLDOFF, random_range(0, 30));
    ahb_write(REG_DRAIN_CONFIG, {24'h0, 4'(random_range(0, 15)), 3'h0, 1'(random_range(0, 1))});
    start_periodic({random_word(), random_word()}, random_range(1, 8), random_range(0, 255));
    smp_wait(random_range(600, 1500));
    ready_mode  = READY_RANDOM;
    drain_start = readout_log.size();
    issue_drain();
    smp_wait(random_range(20, 600));
    tap_instruction(IR_BYPASS);
    traffic_stop = 1'b0;
    fork
      begin
        ahb_ignore_results = 1'b1;
        while (!traffic_stop)
          ahb_read(REG_RECORD_COUNT, value);
      end
      begin
        smp_wait(random_range(10, 150));
        #(random_range(0, 90) * 0.1);
        rst_smp_n    = 1'b0;
        hresetn      = 1'b0;
        trst_n       = 1'b0;
        ahb_abort    = 1'b1;
        traffic_stop = 1'b1;
      end
    join
    while (ahb_busy)
      @(negedge hclk);
    ahb_abort          = 1'b0;
    ahb_ignore_results = 1'b0;
    periodic_on        = 1'b0;

    // Held past every minimum length, trst_n's 100 ns the longest
    repeat (3) @(negedge tck);
    @(negedge hclk);
    fork
      begin
        rst_smp_n = 1'b1;
        hresetn   = 1'b1;
        trst_n    = 1'b1;
        status_reads_at_release();
      end
      begin
        for (int e = 0; e <= RELEASE_READS; e++) begin
          @(posedge hclk);
          release_edge_time[e] = $realtime;
        end
      end
      begin
        repeat (5 + edge_shift) @(posedge hclk);
        repeat (3) @(posedge clk_smp);
        config_arrival_time = $realtime;
      end
    join
    check_status_release("all resets on one edge");

    ready_mode        = READY_HIGH;
    config_spc        = 1;
    config_pretrigger = 0;
    config_offset     = 8'd0;
    config_gain       = 8'd32;
    after_smp_reset("all resets on one edge");
    expect_register(REG_ACQ_CONFIG, 32'hFFFFFFFF, 32'h0, "ACQ_CONFIG after all resets on one edge");
    expect_register(REG_SCALE, 32'hFFFFFFFF, 32'h2000, "SCALE after all resets on one edge");
    expect_register(REG_DRAIN_CONFIG, 32'hFFFFFFFF, 32'h0, "DRAIN_CONFIG after all resets on one edge");
    check_idcode("IDCODE after all resets on one edge");
    drain_and_check(0, 0, "raster after all resets on one edge");
  endtask

  // tms for tck edges 0 to steps - 1 after the release, the last entering Shift-DR, then IDCODE shifted out
  task automatic tap_release_scan(bit [7:0] tms_bits, int steps, string what);
    bit [31:0] code;
    bit        unused;
    tms = tms_bits[0];
    for (int e = 1; e < steps; e++)
      tap_step(tms_bits[e], 1'b0, unused);
    for (int i = 0; i < 32; i++)
      tap_step(i == 31, 1'b0, code[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (code != IDCODE_VALUE)
      fail($sformatf("%s: IDCODE reads 0x%08h after tms entered Shift-DR on tck edge %0d", what, code, steps - 1));
  endtask

  // With tms 1, 0, 1, 0, 1, 0, 0 a TAP that took edge 1 would end in Pause-DR, and with 1, 1, 0, 1, 0, 0
  // one that took edge 2 late would end in Run-Test/Idle
  task automatic tap_release_checks(string what);
    pulse_tap_reset(2);
    tap_release_scan(8'b0010101, 7, {what, ", edge 1 ignored"});
    pulse_tap_reset(2);
    tap_release_scan(8'b001011, 6, {what, ", edge 2 taken"});
  endtask

  task automatic test_reset_release();
    int        found;
    bit [63:0] observed[FRAME_WORDS];
    longint    first_edge;
    longint    switch_edge;

    // rst_smp_n alone: the first word that capture can write was sampled on edge C - 3
    set_scale(0, 32);
    ahb_write(REG_HOLDOFF, 32'h0);
    ahb_write(REG_DRAIN_CONFIG, 32'h0);
    set_acquisition(1, 0, 1'b1);
    smp_wait(40);
    @(negedge clk_smp);
    #(1.3);
    rst_smp_n = 1'b0;
    repeat (3) @(negedge clk_smp);
    #(1.0);
    for (int e = 0; e < RELEASE_WORDS; e++)
      stream_queue.push_back({e <= RELEASE_TRIGGERS, release_word(e)});
    @(negedge clk_smp);
    rst_smp_n = 1'b1;
    after_smp_reset("rst_smp_n with ENABLE set");
    wait_record_count(1, 4000, "first record after rst_smp_n");
    set_acquisition(1, 0, 1'b0);
    readout_allowed = readout_allowed + FRAME_WORDS;
    drain_start     = readout_log.size();
    ahb_write(REG_COMMAND, COMMAND_DRAIN);
    while (readout_log.size() < drain_start + FRAME_WORDS)
      @(negedge clk_smp);
    for (int w = 0; w < FRAME_WORDS; w++)
      observed[w] = readout_log[drain_start + w];

    // The record that matches names the first word written
    found = -1;
    for (int first = 0; first <= RELEASE_TRIGGERS && found < 0; first++) begin
      model_clear();
      record_words.delete();
      for (int k = 0; k < 32; k++)
        record_words.push_back(release_word(first + k));
      model_add_record(1, 8'd0, 8'd32, 1);
      found = first;
      for (int w = 0; w < FRAME_WORDS && found >= 0; w++)
        if (observed[w] != model_word(w))
          found = -1;
    end
    $display("INFO first record after rst_smp_n starts with the word of clk_smp edge %0d", found);
    if (found < CONFIG_EDGE_LOW - 3 || found > CONFIG_EDGE_HIGH - 3)
      fail($sformatf("first record after rst_smp_n starts with the word of edge %0d, expected edge C - 3 for C = %0d or %0d",
                     found, CONFIG_EDGE_LOW, CONFIG_EDGE_HIGH));
    model_drain(0, 0);
    model_records    = 1;
    model_frame_mark = 1;
    wait_status(STATUS_DRAINING | STATUS_DRAIN_PEND, 32'h0, 4000, "drain of the first record after rst_smp_n");

    // rst_smp_n alone: first readout word, which also ends the record left waiting for a trigger
    pulse_smp_reset(4);
    check_readout_release("rst_smp_n alone");

    // hresetn alone in mid-record: the AHB port first takes the address phase of edge 2
    set_scale(SWITCH_OFFSET, SWITCH_GAIN);
    set_acquisition(1, SWITCH_PRETRIGGER, 1'b1);
    wait_status(STATUS_CAPTURING, STATUS_CAPTURING, 4000, "record waiting for a trigger before hresetn");
    @(negedge clk_smp);
    #(1.0);
    for (int e = 0; e < SWITCH_WORDS; e++)
      stream_queue.push_back({e == SWITCH_TRIGGER, switch_word(e)});
    fork
      // Edge that samples stream word 0
      begin
        do
          @(posedge clk_smp);
        while (adc_sample != switch_word(0));
        first_edge = smp_cycle;
      end

      // Third clk_smp edge after hclk edge 4
      begin
        @(posedge hresetn);
        repeat (5) @(posedge hclk);
        repeat (3) @(posedge clk_smp);
        switch_edge = smp_cycle;
      end

      begin
        @(negedge hclk);
        #(2.7);
        hresetn = 1'b0;
        repeat (4) @(negedge hclk);
        hresetn = 1'b1;
        ahb_writes_at_release();
      end
    join
    check_ahb_release("hresetn alone");
    check_scale_switch(first_edge, switch_edge + edge_shift, "hresetn alone");

    // trst_n alone: tms is first taken on edge 2
    tap_release_checks("trst_n alone");

    // All three together, each port counting edges of its own clock
    fork
      begin
        @(negedge clk_smp);
        #(1.3);
        rst_smp_n = 1'b0;
        repeat (4) @(negedge clk_smp);
        rst_smp_n = 1'b1;
      end
      begin
        @(negedge hclk);
        #(2.7);
        hresetn = 1'b0;
        repeat (4) @(negedge hclk);
        hresetn = 1'b1;
        ahb_writes_at_release();
      end
      begin
        pulse_tap_reset(2);
        tap_release_scan(8'b001011, 6, "all three resets, edge 2 taken");
      end
    join
    check_readout_release("all three resets");
    check_ahb_release("all three resets");
    tap_release_checks("trst_n after all three resets");
  endtask

  // ============================================================
  // Register file
  // ============================================================

  task automatic ahb_foreign_write(bit [31:0] address, bit [31:0] value, bit select, bit ready_low);
    while (ahb_busy)
      @(negedge hclk);
    ahb_busy = 1'b1;
    @(negedge hclk);
    ahb_hsel         = select;
    ahb_htrans       = 2'b10;
    ahb_haddr        = address;
    ahb_hwrite       = 1'b1;
    other_slave_wait = ready_low;
    @(negedge hclk);
    ahb_hsel         = 1'b0;
    ahb_htrans       = 2'b00;
    ahb_hwrite       = 1'b0;
    ahb_hwdata       = value;
    other_slave_wait = 1'b0;
    @(negedge hclk);
    ahb_busy = 1'b0;
  endtask

  task automatic test_ahb();
    bit [31:0] status;
    bit [31:0] value;
    bit [31:0] pattern;
    bit [31:0] reg_list[4]  = '{REG_ACQ_CONFIG, REG_SCALE, REG_HOLDOFF, REG_DRAIN_CONFIG};
    bit [31:0] mask_list[4] = '{MASK_ACQ_CONFIG & 32'hFFFEFFFF, MASK_SCALE, MASK_HOLDOFF, MASK_DRAIN_CONFIG};
    bit [31:0] final_list[4];
    bit [31:0] first_list[4];
    int        second_start;

    // DRAIN during the clear sweep, then DRAIN again while it is pending
    pulse_smp_reset(4);
    model_clear();
    model_records    = 0;
    readout_quiet    = 1'b1;
    wait_status(STATUS_READY, STATUS_READY, 4000, "ready after rst_smp_n");
    readout_quiet    = 1'b0;
    expect_from_model();
    drain_start = readout_log.size();
    issue_drain();
    ahb_write(REG_COMMAND, COMMAND_DRAIN);
    ahb_read(REG_STATUS, status);
    if (status[1] && !status[4])
      fail($sformatf("DRAIN_PEND is 0 during the clear sweep, STATUS 0x%03h", status));
    if (!status[1])
      fail("the clear sweep ended before two register writes");
    collect_drain(drain_start, 20000, "drain requested during the clear sweep");
    check_frame_records("drain requested during the clear sweep");
    smp_wait(400);
    wait_status(STATUS_DRAINING | STATUS_DRAIN_PEND | STATUS_BUSY, 32'h0, 4000, "merged drain ended");

    // Identification and read-only registers
    expect_register(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID");
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_RECORD_COUNT, 32'hFFFF);
    ahb_write(REG_FRAME_RECORDS, 32'hFFFF);
    ahb_write(REG_COMMAND, 32'h0);
    ahb_write(REG_STATUS, 32'h0);
    expect_register(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID after a write");
    expect_register(REG_RECORD_COUNT, 32'hFFFF, 32'h0, "RECORD_COUNT after a write");
    expect_register(REG_FRAME_RECORDS, 32'hFFFF, 32'h0, "FRAME_RECORDS after a write");
    expect_register(REG_COMMAND, 32'hFFFFFFFF, 32'h0, "COMMAND reads 0");

    // Readback of every field, ENABLE aside
    for (int p = 0; p < 3; p++) begin
      pattern = (p == 0) ? 32'hFFFFFFFF : ((p == 1) ? 32'hA5A5A5A5 : 32'h5A5A5A5A);
      for (int i = 0; i < 4; i++)
        ahb_write(reg_list[i], pattern & mask_list[i]);
      for (int i = 0; i < 4; i++)
        expect_register(reg_list[i], mask_list[i], pattern, $sformatf("readback of pattern %08h", pattern));
    end

    // Unused addresses read 0 and ignore writes, address bits above 7 are ignored
    ahb_count = 0;
    for (int a = 32'h24; a <= 32'hFC; a += 4) begin
      ahb_addr_list[ahb_count]  = a;
      ahb_write_list[ahb_count] = 1'b1;
      ahb_wdata_list[ahb_count] = 32'hFFFFFFFF;
      ahb_count = ahb_count + 1;
    end
    ahb_run();
    ahb_count = 0;
    for (int a = 32'h24; a <= 32'hFC; a += 4) begin
      ahb_addr_list[ahb_count]  = a;
      ahb_write_list[ahb_count] = 1'b0;
      ahb_count = ahb_count + 1;
    end
    ahb_run();
    for (int i = 0; i < ahb_count; i++)
      if (ahb_rdata_list[i] != 32'h0)
        fail($sformatf("unused address 0x%02h reads 0x%08h", ahb_addr_list[i], ahb_rdata_list[i]));
    for (int i = 0; i < 4; i++)
      expect_register(reg_list[i], mask_list[i], 32'h5A5A5A5A, "register after writes to unused addresses");
    ahb_write(32'hFFFFFF08, 32'h00003311);
    expect_register(32'h00000108, MASK_SCALE, 32'h00003311, "SCALE through upper address bits");

    // Transfers meant for other slaves are ignored
    ahb_foreign_write(REG_SCALE, 32'h0000EEEE, 1'b0, 1'b0);
    ahb_foreign_write(REG_SCALE, 32'h0000DDDD, 1'b1, 1'b1);
    expect_register(REG_SCALE, MASK_SCALE, 32'h00003311, "SCALE after transfers to other slaves");

    // Back-to-back writes to every clk_smp register
    final_list[0] = 32'h00000903;
    final_list[1] = 32'h00003014;
    final_list[2] = 32'h00000002;
    final_list[3] = 32'h00000031;
    for (int i = 0; i < 4; i++)
      first_list[i] = ~final_list[i] & mask_list[i];
    ahb_count = 0;
    for (int i = 0; i < 4; i++) begin
      ahb_addr_list[ahb_count]      = reg_list[i];
      ahb_write_list[ahb_count]     = 1'b1;
      ahb_wdata_list[ahb_count]     = first_list[i];
      ahb_addr_list[ahb_count + 1]  = reg_list[i];
      ahb_write_list[ahb_count + 1] = 1'b1;
      ahb_wdata_list[ahb_count + 1] = final_list[i];
      ahb_count = ahb_count + 2;
    end
    for (int i = 0; i < 4; i++) begin
      ahb_addr_list[ahb_count]  = reg_list[i];
      ahb_write_list[ahb_count] = 1'b0;
      ahb_count = ahb_count + 1;
    end
    ahb_run();
    for (int k = 1; k < 8; k++)
      if (ahb_wait_list[k] == 0)
        fail($sformatf("back-to-back write %0d to 0x%02h took no wait state", k, ahb_addr_list[k]));
    for (int i = 0; i < 4; i++)
      if ((ahb_rdata_list[8 + i] & mask_list[i]) != final_list[i])
        fail($sformatf("register 0x%02h reads 0x%08h after back-to-back writes", reg_list[i], ahb_rdata_list[8 + i]));
    config_spc        = 4;
    config_pretrigger = 9;
    config_offset     = 8'h14;
    config_gain       = 8'h30;

    // The last values are in force: N=4, trigger word 9, offset 20, gain 48, holdoff 2, decay by 3
    build_random_record(4);
    capture_record(1'b0, 1'b1, "record after back-to-back writes");
    build_random_record(4);
    capture_record(1'b0, 1'b1, "second record after back-to-back writes");

    // DRAIN while a drain runs is queued
    expect_from_model();
    drain_start = readout_log.size();
    issue_drain();
    while (readout_log.size() < drain_start + 100)
      @(negedge clk_smp);
    ahb_read(REG_STATUS, status);
    if (!status[5])
      fail("STATUS.DRAINING is 0 while words leave");
    check_frame_records("drain with a second one queued");
    issue_drain();
    collect_drain(drain_start, 40000, "drain with a second one queued");
    model_drain(1, 3);
    expect_from_model();
    second_start = drain_start + FRAME_WORDS;
    collect_drain(second_start, 40000, "queued drain");
    model_drain(1, 3);
    smp_wait(600);
    check_frame_records("queued drain");
    wait_status(STATUS_DRAINING | STATUS_DRAIN_PEND, 32'h0, 4000, "queued drain ended");
  endtask

  // ============================================================
  // Holdoff
  // ============================================================

  // Streams run at N = 1 and P = 0 on the reset scale. Stream word k lies on row (37k + 9) mod 128,
  // so a record that starts one word early or late draws other rows.
  localparam longint HOLDOFF_LARGEST = 64'hFFFF_FFFF;

  longint    holdoff_base;
  longint    holdoff_triggers[$];
  longint    holdoff_accepted[$];
  longint    holdoff_change_start[$];
  longint    holdoff_change_end[$];
  bit [31:0] holdoff_change_value[$];

  function automatic bit [63:0] holdoff_word(longint index);
    int row;
    row = int'((37 * index + 9) % 128);
    return {8{8'(2 * row)}};
  endfunction

  // Index of the stream word on adc_sample
  function automatic longint holdoff_position();
    return stream_taken - holdoff_base - 1;
  endfunction

  task automatic holdoff_wait(longint index, string what);
    if (holdoff_position() > index)
      fail($sformatf("%s: bench reached stream word %0d at word %0d", what, index, holdoff_position()));
    while (holdoff_position() < index)
      @(negedge clk_smp);
  endtask

  // Stream of the given length with a trigger on each word of holdoff_triggers, sent once a record waits
  task automatic holdoff_stream(longint length, string what);
    int next;
    bit trigger;
    stream_wait_empty();
    wait_status(STATUS_CAPTURING, STATUS_CAPTURING, 20000, {what, ": record waiting"});
    holdoff_triggers.sort();
    holdoff_change_start.delete();
    holdoff_change_end.delete();
    holdoff_change_value.delete();
    @(negedge clk_smp);
    #(1.0);
    holdoff_base = stream_taken;
    next = 0;
    for (longint k = 0; k < length; k++) begin
      trigger = (next < holdoff_triggers.size()) && (holdoff_triggers[next] == k);
      if (trigger)
        next = next + 1;
      stream_queue.push_back({trigger, holdoff_word(k)});
    end
  endtask

  // The second write is held until the handshake of the first has ended, so the value is in force
  // at clk_smp from a word after start and by word finish
  task automatic holdoff_settle(bit [31:0] address, bit [31:0] value, output longint start, output longint finish);
    start = holdoff_position();
    ahb_write(address, value);
    ahb_write(address, value);
    finish = holdoff_position();
  endtask

  task automatic holdoff_write(longint index, bit [31:0] value, string what);
    longint start;
    longint finish;
    holdoff_wait(index, what);
    holdoff_settle(REG_HOLDOFF, value, start, finish);
    holdoff_change_start.push_back(start);
    holdoff_change_end.push_back(finish);
    holdoff_change_value.push_back(value);
    expect_register(REG_HOLDOFF, 32'hFFFFFFFF, value, {what, ": read back"});
  endtask

  // hresetn at its minimum length. The first clk_smp write after it is held until the reset values
  // have been sent, so HOLDOFF = 0 is in force by the end of that write.
  task automatic holdoff_ahb_reset(longint index, string what);
    longint start;
    holdoff_wait(index, what);
    start = holdoff_position();
    pulse_ahb_reset(4);
    repeat (2) @(negedge hclk);
    ahb_write(REG_SCALE, 32'h00002000);
    holdoff_change_start.push_back(start);
    holdoff_change_end.push_back(holdoff_position());
    holdoff_change_value.push_back(32'h0);
    expect_register(REG_HOLDOFF, 32'hFFFFFFFF, 32'h0, {what, ": HOLDOFF after hresetn"});
  endtask

  // Trigger words that the holdoff rule accepts. Each stream starts with the holdoff passed, the count
  // of a word is its distance from the last accepted trigger word up to 2^32 - 1, and every word that
  // is not one of the 31 after an accepted trigger finds a record waiting.
  function automatic void holdoff_expect(bit [31:0] first_holdoff, string what);
    longint    last;
    longint    count;
    longint    word;
    bit [31:0] holdoff;
    holdoff_accepted.delete();
    last = -1;
    foreach (holdoff_triggers[i]) begin
      word    = holdoff_triggers[i];
      holdoff = first_holdoff;
      foreach (holdoff_change_value[c]) begin
        if (word > holdoff_change_start[c] && word <= holdoff_change_end[c])
          fail($sformatf("%s: bench trigger on word %0d while HOLDOFF %0d crosses (words %0d to %0d)", what, word,
                         holdoff_change_value[c], holdoff_change_start[c], holdoff_change_end[c]));
        if (word > holdoff_change_end[c])
          holdoff = holdoff_change_value[c];
      end
      if (last >= 0 && word <= last + 31)
        continue;
      if (last < 0 || word - last > HOLDOFF_LARGEST)
        count = HOLDOFF_LARGEST;
      else
        count = word - last;
      if (count >= longint'(holdoff)) begin
        last = word;
        holdoff_accepted.push_back(word);
      end
    end
  endfunction

  // Books a record for each accepted trigger word once the stream has been sent
  task automatic holdoff_book(bit [31:0] first_holdoff, string what);
    string words;
    stream_wait_empty();
    holdoff_expect(first_holdoff, what);
    words = "";
    foreach (holdoff_accepted[i]) begin
      words = $sformatf("%s %0d", words, holdoff_accepted[i]);
      record_words.delete();
      for (int k = 0; k < 32; k++)
        record_words.push_back(holdoff_word(holdoff_accepted[i] + k));
      model_add_record(1, 8'd0, 8'd32, 1);
    end
    $display("INFO %s: records from trigger words%s", what, words);
    wait_all_drawn({what, ": records drawn"});
  endtask

  // A full 2^32 - 1 holdoff takes 42.9 s at 100 MHz, so 0xFFFFFFFF is checked over the first 70,000
  // words after an accepted trigger, across 2^16 and against the 65,540 that it replaced.
  task automatic test_holdoff();
    longint    first;
    longint    second;
    longint    start;
    longint    finish;
    int        count;

    // 65,540 from rst_smp_n, which lets the first trigger through
    set_scale(0, 32);
    set_acquisition(1, 0, 1'b1);
    ahb_write(REG_DRAIN_CONFIG, 32'h0);
    ahb_write(REG_HOLDOFF, 32'd65540);
    pulse_smp_reset(4);
    after_smp_reset("holdoff 65,540");
    expect_register(REG_HOLDOFF, 32'hFFFFFFFF, 32'd65540, "HOLDOFF 65,540 read back");

    // Trigger words 65,539 and 65,540 after word 0. Then 0xFFFFFFFF written in mid-holdoff, and
    // 0x00020000 written in mid-holdoff and counted from the last accepted trigger, not from the write.
    // Then a value below the distance already run lets the next trigger through.
    first  = 65540;
    second = first + 131072;
    holdoff_triggers = '{0, 1000, 32768, 65535, 65539, first,
                         first + 32, first + 33, first + 1000, first + 65535, first + 65536,
                         first + 65539, first + 65540, first + 65541, first + 69000,
                         first + 100000, first + 131071, second, second + 3000, second + 5000};
    holdoff_stream(second + 5100, "long holdoff");
    holdoff_write(first + 2000, 32'hFFFFFFFF, "HOLDOFF 0xFFFFFFFF in mid-holdoff");
    holdoff_write(first + 70000, 32'h00020000, "HOLDOFF 0x00020000 in mid-holdoff");
    holdoff_write(second + 100, 32'hFFFFFFFF, "HOLDOFF 0xFFFFFFFF after a trigger");
    holdoff_write(second + 4000, 32'd2000, "HOLDOFF 2,000 after 4,000 words");
    holdoff_book(32'd65540, "long holdoff");
    drain_and_check(0, 0, "long holdoff frame");

    // rst_smp_n in mid-holdoff at 0xFFFFFFFF
    holdoff_triggers = '{0, 1000};
    holdoff_stream(1600, "rst_smp_n in mid-holdoff");
    holdoff_write(200, 32'hFFFFFFFF, "HOLDOFF 0xFFFFFFFF before rst_smp_n");
    holdoff_wait(1400, "rst_smp_n in mid-holdoff");
    holdoff_expect(32'd2000, "rst_smp_n in mid-holdoff");
    read_record_count(count);
    if (count != model_records + holdoff_accepted.size())
      fail($sformatf("rst_smp_n in mid-holdoff: RECORD_COUNT %0d before the reset, expected %0d", count,
                     model_records + holdoff_accepted.size()));
    holdoff_wait(1500, "rst_smp_n in mid-holdoff");
    pulse_smp_reset(4);
    stream_wait_empty();
    after_smp_reset("rst_smp_n in mid-holdoff");
    expect_register(REG_HOLDOFF, 32'hFFFFFFFF, 32'hFFFFFFFF, "HOLDOFF kept through rst_smp_n");

    // The first trigger after rst_smp_n is taken at 0xFFFFFFFF. hresetn in mid-holdoff then brings
    // HOLDOFF = 0. A second hresetn after a trigger leaves the count running, so 4,000 written after
    // it holds off word 5,999 and takes word 6,000.
    holdoff_triggers = '{0, 500, 2000, 5999, 6000};
    holdoff_stream(6100, "hresetn in mid-holdoff");
    holdoff_ahb_reset(1000, "hresetn in mid-holdoff at 0xFFFFFFFF");
    holdoff_wait(2100, "hresetn in mid-holdoff");
    set_acquisition(1, 0, 1'b1);
    holdoff_write(2200, 32'd4000, "HOLDOFF 4,000 before hresetn");
    holdoff_ahb_reset(3500, "hresetn in mid-holdoff at 4,000");
    holdoff_write(4500, 32'd4000, "HOLDOFF 4,000 after hresetn");
    holdoff_book(32'hFFFFFFFF, "hresetn in mid-holdoff");

    // 300 across the end of one record and the start of the next, then 1,000 across a wait with no
    // record open until a SINGLE
    set_acquisition(1, 0, 1'b1);
    ahb_write(REG_HOLDOFF, 32'd300);
    smp_wait(400);
    holdoff_triggers = '{0, 32, 150, 299, 300, 1299, 1300};
    holdoff_stream(1400, "holdoff across records");
    holdoff_wait(100, "holdoff across records");
    holdoff_settle(REG_ACQ_CONFIG, 32'h0, start, finish);
    if (finish >= 300)
      fail($sformatf("holdoff across records: ENABLE = 0 in force by word %0d, after word 300", finish));
    holdoff_write(400, 32'd1000, "HOLDOFF 1,000 with no record open");
    holdoff_wait(700, "holdoff across records");
    ahb_write(REG_COMMAND, COMMAND_SINGLE);
    holdoff_book(32'd300, "holdoff across records");
    drain_and_check(0, 0, "holdoff frame after the resets");
    ahb_write(REG_HOLDOFF, 32'h0);
  endtask

  // ============================================================
  // Memory BIST
  // ============================================================

  // START, then DONE low once START has crossed, and high after one march time
  task automatic mbist_march(output bit [23:0] status, input string what);
    bit [23:0] again;
    longint    start;
    longint    poll;
    mbist_access(1'b1, 1'b1, status);
    start = smp_cycle;
    tap_idle(6);
    mbist_access(1'b1, 1'b0, status);
    if (status[1])
      fail($sformatf("%s: DONE is 1 %0d cycles after START", what, smp_cycle - start));
    forever begin
      smp_wait(300);
      poll = smp_cycle;
      mbist_access(1'b1, 1'b0, status);
      if (status[1])
        break;
      if (poll - start > MARCH_LATEST) begin
        fail($sformatf("%s: DONE not seen %0d cycles after START, status %06h", what, poll - start, status));
        return;
      end
    end
    $display("INFO %s: DONE seen %0d cycles after START", what, poll - start);
    if (poll - start < MARCH_EARLIEST)
      fail($sformatf("%s: DONE seen %0d cycles after START, a march takes %0d", what, poll - start,
                     MARCH_CYCLES));

    // Results stay until the next START, whatever the status shifts carry
    tap_idle(20);
    mbist_access(1'b1, 1'b0, again);
    if (again != status)
      fail($sformatf("%s: status %06h read again as %06h", what, status, again));
  endtask

  task automatic mbist_enter(string what);
    bit [23:0] status;
    mbist_access(1'b1, 1'b0, status);
    wait_status(STATUS_BIST | STATUS_BUSY, STATUS_BIST | STATUS_BUSY, 4000, {what, ": BIST entry"});
    mbist_access(1'b1, 1'b0, status);
    if (!status[0])
      fail($sformatf("%s: ACTIVE is 0 in BIST mode", what));
  endtask

  task automatic test_bist();
    bit [23:0] status;
    bit [31:0] bypass_out;
    int        count;
    bit        unused;
    longint    start;

    // IDCODE, then BYPASS
    tap_reset_by_tms();
    check_idcode("IDCODE after Test-Logic-Reset");
    tap_instruction(IR_BYPASS);
    tap_shift_dr(16, 32'h0000B38F, bypass_out);
    if (bypass_out[15:0] != 16'h671E)
      fail($sformatf("BYPASS returns %04h for %04h", bypass_out[15:0], 16'hB38F));
    tap_instruction(4'b0110);
    tap_shift_dr(8, 32'h000000A5, bypass_out);
    if (bypass_out[7:0] != 8'h4A)
      fail($sformatf("unused instruction does not select BYPASS, %02h", bypass_out[7:0]));
    tap_instruction(IR_MBIST);
    mbist_access(1'b0, 1'b0, status);
    if (status[0])
      fail("ACTIVE is 1 before BIST is enabled");
    expect_register(REG_STATUS, STATUS_BIST | STATUS_BUSY, 32'h0, "STATUS after shifts of other data registers");

    // Entry during full-rate capture, accumulation and a drain
    set_scale(0, 32);
    start_periodic(word_of_rows(64, 71, 64, 71, 66, 69, 65, 70), 1, 0);
    wait_record_count(6, 20000, "acquisition before BIST");
    drain_start = readout_log.size();
    issue_drain();
    while (readout_log.size() < drain_start + 300)
      @(negedge clk_smp);
    readout_relax = 1'b1;
    mbist_enter("BIST during traffic");
    readout_allowed = readout_log.size();
    readout_relax   = 1'b0;
    set_acquisition(1, 0, 1'b0);

    // The largest HOLDOFF across the exit, after which the first trigger must still be taken
    ahb_write(REG_HOLDOFF, 32'hFFFFFFFF);

    // Full march
    mbist_march(status, "full march");
    if (status[23:4] != 20'h0)
      fail($sformatf("FAIL bits %05h on fault-free macros", status[23:4]));
    if (!status[0])
      fail("ACTIVE is 0 with the march done");

    // A second march in the same session does not report the first one's results
    mbist_march(status, "second march");
    if (status[23:4] != 20'h0)
      fail($sformatf("FAIL bits %05h on fault-free macros in the second march", status[23:4]));
    mbist_access(1'b0, 1'b0, status);
    wait_status(STATUS_BIST | STATUS_BUSY, 32'h0, 6000, "BIST exit");
    periodic_on = 1'b0;
    wait_status(STATUS_CAPTURING | STATUS_DRAWING, 32'h0, 4000, "idle after BIST exit");
    readout_allowed = readout_log.size();

    // Raster after the exit holds no march data and no earlier record
    read_record_count(count);
    model_clear();
    model_records    = count;
    model_frame_mark = count;
    frame_queue.delete();
    build_random_record(1);
    capture_record(1'b0, 1'b1, "record after BIST exit");
    ahb_write(REG_DRAIN_CONFIG, 32'h0);
    expect_from_model();
    drain_start = readout_log.size();
    issue_drain();
    collect_drain(drain_start, 40000, "drain after BIST exit");
    model_drain(0, 0);
    check_frame_records("drain after BIST exit");
    ahb_write(REG_HOLDOFF, 32'h0);

    // TAP reset in mid-march, early enough that the capture RAM march is cut short as well
    mbist_enter("second BIST");
    mbist_access(1'b1, 1'b1, status);
    start = smp_cycle;
    smp_wait(CUT_MARCH_CYCLES);
    mbist_access(1'b1, 1'b0, status);
    if (status[1])
      fail($sformatf("march done %0d cycles after START", smp_cycle - start));
    pulse_tap_reset(2);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    check_idcode("IDCODE after trst_n in mid-march");
    wait_status(STATUS_BIST, 32'h0, 2000, "BIST exit by trst_n");

    // BIST entered again while both cut marches would still be running. No macro may be touched before a START.
    tap_instruction(IR_MBIST);
    mbist_enter("BIST after trst_n in mid-march");
    mark_bank_accesses();
    mark_capture_accesses();
    $display("INFO BIST entered again %0d cycles after the cut START", smp_cycle - start);
    if (smp_cycle - start > CAPTURE_MARCH_CYCLES - 200)
      fail($sformatf("BIST entered again %0d cycles after START, after the cut capture march would have ended",
                     smp_cycle - start));
    tap_idle(100);
    mbist_access(1'b1, 1'b0, status);
    if (status[23:1] != 23'h0)
      fail($sformatf("MBIST status %06h with no START since the march was cut short", status));
    check_no_bank_access("BIST mode with no START after trst_n in mid-march");
    check_capture_accesses(0, 0, "BIST mode with no START after trst_n in mid-march");

    // A START there runs a whole march from its first element
    mark_bank_accesses();
    mark_capture_accesses();
    mbist_march(status, "march after trst_n in mid-march");
    if (status[23:4] != 20'h0)
      fail($sformatf("FAIL bits %05h on fault-free macros after trst_n in mid-march", status[23:4]));
    check_capture_accesses(5 * 256, 5 * 256, "march after trst_n in mid-march");
    for (int k = 0; k < BANKS; k++)
      if (bank_reads[k] - reads_marked[k] != 5 * BANK_WORDS || bank_writes[k] - writes_marked[k] != 5 * BANK_WORDS)
        fail($sformatf("march after trst_n in mid-march: bank %0d of partition %0d took %0d reads and %0d writes",
                       k % 4, k / 4, bank_reads[k] - reads_marked[k], bank_writes[k] - writes_marked[k]));
    mbist_access(1'b0, 1'b0, status);
    wait_status(STATUS_BIST | STATUS_BUSY, 32'h0, 6000, "BIST exit after the march");
    read_record_count(count);
    model_clear();
    model_records    = count;
    model_frame_mark = count;
    frame_queue.delete();
    set_scale(30, 70);
    for (int r = 0; r < 3; r++) begin
      set_acquisition(random_range(1, 8), random_range(0, 255), 1'b0);
      build_random_record(config_spc);
      capture_record(1'b1, 1'b1, "record after trst_n in mid-march");
    end
    wait_all_drawn("records after trst_n in mid-march");
    expect_from_model();
    drain_start = readout_log.size();
    issue_drain();
    collect_drain(drain_start, 40000, "drain after trst_n in mid-march");
    model_drain(0, 0);
    check_frame_records("drain after trst_n in mid-march");

    // With test_mode = 1 the clk_smp domain runs on tck, so BIST entry and exit are seen through the TAP
    wait_status(STATUS_DRAINING | STATUS_DRAIN_PEND | STATUS_BUSY, 32'h0, 4000, "idle before test_mode");
    @(negedge tck);
    test_mode = 1'b1;
    tap_instruction(IR_MBIST);
    mbist_access(1'b1, 1'b0, status);
    tap_idle(20);
    mbist_access(1'b1, 1'b0, status);
    if (!status[0])
      fail($sformatf("ACTIVE is 0 after ENABLE with test_mode = 1, status %06h", status));
    mbist_access(1'b0, 1'b0, status);
    tap_idle(20);
    mbist_access(1'b0, 1'b0, status);
    if (status[0])
      fail($sformatf("ACTIVE is 1 after ENABLE fell with test_mode = 1, status %06h", status));

    // Clear sweep on tck, then back to the functional clocks
    tap_idle(1100);
    @(negedge tck);
    test_mode = 1'b0;
    wait_status(STATUS_READY | STATUS_BUSY | STATUS_BIST, STATUS_READY, 4000, "functional clocks after test_mode");
  endtask

  // Expected flag from the instance name: capture RAM k or bank b of partition p
  function automatic int fault_flag(string name);
    int partition;
    int bank;
    int capture;
    partition = -1;
    bank      = -1;
    capture   = -1;
    for (int i = 0; i + 1 < name.len(); i++) begin
      if (i + 9 < name.len() && name.substr(i, i + 8) == "partition" && name[i + 9] >= "0" && name[i + 9] <= "3")
        partition = name[i + 9] - "0";
      if (i + 4 < name.len() && name.substr(i, i + 3) == "bank" && name[i + 4] >= "0" && name[i + 4] <= "3")
        bank = name[i + 4] - "0";
      if (i + 7 < name.len() && name.substr(i, i + 6) == "capture")
        for (int j = i + 7; j < name.len() && capture < 0; j++)
          if (name[j] >= "0" && name[j] <= "3")
            capture = name[j] - "0";
    end
    if (partition >= 0 && bank >= 0)
      return 8 + 4 * partition + bank;
    if (capture >= 0)
      return 4 + capture;
    return -1;
  endfunction

  task automatic test_bist_fault();
    bit [23:0] status;
    bit [19:0] expected;
    string     name;
    int        flag;
    if (!$value$plusargs("fault=%s", name)) begin
      fail("bist_fault needs +fault=INSTANCE");
      return;
    end
    flag = fault_flag(name);
    if (flag < 0) begin
      fail($sformatf("no FAIL bit is known for %s", name));
      return;
    end
    tap_reset_by_tms();
    check_idcode("IDCODE");
    tap_instruction(IR_MBIST);
    mbist_enter("fault march");
    mbist_march(status, "fault march");
    if (status[23:4] != 20'h1 << (flag - 4))
      fail($sformatf("FAIL bits %05h, expected only bit %0d for %s", status[23:4], flag, name));
    else
      $display("INFO fault in %s reported by FAIL bit %0d alone", name, flag);

    // Stuck bits set at run time in the banks of even FAIL bits, then of odd ones. Each lies at the
    // bit number of its own FAIL bit, so the signature registers see faults on 16 different inputs.
    for (int parity = 0; parity < 2; parity++) begin
      expected = 20'h0;
      expected[flag - 4] = 1'b1;
      for (int k = 0; k < BANKS; k++) begin
        bank_stuck_bits[k] = ((8 + k) % 2 == parity) ? 32'h1 << (8 + k) : 32'h0;
        if ((8 + k) % 2 == parity)
          expected[4 + k] = 1'b1;
      end
      mbist_march(status, $sformatf("march with run-time faults on FAIL bits of parity %0d", parity));
      if (status[23:4] != expected)
        fail($sformatf("FAIL bits %05h with run-time faults of parity %0d, expected %05h", status[23:4], parity,
                       expected));
    end
    for (int k = 0; k < BANKS; k++)
      bank_stuck_bits[k] = 32'h0;
    mbist_access(1'b0, 1'b0, status);
    wait_status(STATUS_BIST | STATUS_BUSY, 32'h0, 6000, "BIST exit");
  endtask

  // ============================================================
  // TAP pause states
  // ============================================================

  // A step outside Shift-IR and Shift-DR, where tdo must be 0
  task automatic tap_quiet_step(bit tms_value, bit tdi_value, string what);
    bit value;
    tap_step(tms_value, tdi_value, value);
    if (value)
      fail($sformatf("%s: tdo is 1 outside Shift-IR and Shift-DR", what));
  endtask

  task automatic tap_to_shift_dr(string what);
    tap_quiet_step(1'b1, 1'b0, what);
    tap_quiet_step(1'b0, 1'b0, what);
    tap_quiet_step(1'b0, 1'b0, what);
  endtask

  task automatic tap_to_shift_ir(string what);
    tap_quiet_step(1'b1, 1'b0, what);
    tap_quiet_step(1'b1, 1'b0, what);
    tap_quiet_step(1'b0, 1'b0, what);
    tap_quiet_step(1'b0, 1'b0, what);
  endtask

  // Exit1 to Pause, then Exit2 and back to Shift, with tdi toggling so that a stray shift shows
  task automatic tap_pause_resume(int cycles, string what);
    for (int k = 0; k < cycles; k++)
      tap_quiet_step(1'b0, ~k[0], what);
    tap_quiet_step(1'b1, 1'b1, what);
    tap_quiet_step(1'b0, 1'b0, what);
  endtask

  // Exit1 to Pause, then Exit2, Update and Run-Test/Idle
  task automatic tap_pause_update(int cycles, string what);
    for (int k = 0; k < cycles; k++)
      tap_quiet_step(1'b0, ~k[0], what);
    tap_quiet_step(1'b1, 1'b1, what);
    tap_quiet_step(1'b1, 1'b0, what);
    tap_quiet_step(1'b0, 1'b0, what);
  endtask

  // From Shift, a pause after every bit marked in breaks, ending in Exit1
  task automatic tap_shift_paused(int length, bit [31:0] data_in, bit [31:0] breaks, int cycles,
                                  output bit [31:0] data_out, input string what);
    data_out = 32'h0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1 || breaks[i], data_in[i], data_out[i]);
      if (breaks[i] && i < length - 1)
        tap_pause_resume(cycles, what);
    end
  endtask

  task automatic test_tap_pause();
    bit [31:0] data;
    bit [31:0] out;
    bit [31:0] expected;
    bit [3:0]  captured;

    // IDCODE with pauses after bits 9, 10 and 21, and a pause before Update-DR
    tap_reset_by_tms();
    tap_to_shift_dr("IDCODE scan");
    tap_shift_paused(32, 32'hFFFFFFFF, 32'h00200600, 5, out, "IDCODE scan");
    tap_pause_update(3, "IDCODE scan");
    if (out != IDCODE_VALUE)
      fail($sformatf("IDCODE read with pauses is 0x%08h", out));

    // Capture-DR to Exit1, a pause, then the whole IDCODE
    tap_quiet_step(1'b1, 1'b0, "IDCODE after Capture-DR to Exit1");
    tap_quiet_step(1'b0, 1'b0, "IDCODE after Capture-DR to Exit1");
    tap_quiet_step(1'b1, 1'b0, "IDCODE after Capture-DR to Exit1");
    tap_pause_resume(4, "IDCODE after Capture-DR to Exit1");
    tap_shift_paused(32, 32'h0, 32'h0, 0, out, "IDCODE after Capture-DR to Exit1");
    if (out != IDCODE_VALUE)
      fail($sformatf("IDCODE after Capture-DR, Exit1 and Pause-DR is 0x%08h", out));

    // Update-DR straight to Select-DR, then Capture-DR, Exit1 and Update-DR without a shift
    tap_quiet_step(1'b1, 1'b0, "scan without a shift");
    tap_quiet_step(1'b1, 1'b0, "scan without a shift");
    tap_quiet_step(1'b0, 1'b0, "scan without a shift");
    tap_quiet_step(1'b1, 1'b0, "scan without a shift");
    tap_quiet_step(1'b1, 1'b0, "scan without a shift");
    tap_quiet_step(1'b0, 1'b0, "scan without a shift");

    // BYPASS shifted into the IR in two halves
    tap_to_shift_ir("BYPASS instruction");
    tap_shift_paused(4, {28'h0, IR_BYPASS}, 32'h2, 4, out, "BYPASS instruction");
    tap_quiet_step(1'b1, 1'b0, "BYPASS instruction");
    tap_quiet_step(1'b0, 1'b0, "BYPASS instruction");
    captured = out[3:0];
    if (captured[1:0] != 2'b01)
      fail($sformatf("Capture-IR with a pause in Shift-IR loads %b, the low bits must be 01", captured));

    // BYPASS with pauses after bits 0, 7, 8 and 15
    data = 32'h000B38F5;
    tap_to_shift_dr("BYPASS scan");
    tap_shift_paused(20, data, 32'h00008181, 2, out, "BYPASS scan");
    tap_pause_update(1, "BYPASS scan");
    expected = {12'h0, data[18:0], 1'b0};
    if (out != expected)
      fail($sformatf("BYPASS with pauses returns %05h for %05h, expected %05h", out, data, expected));

    // MBIST shifted into the IR with pauses after bits 0 and 2, and a pause before Update-IR
    tap_to_shift_ir("MBIST instruction");
    tap_shift_paused(4, {28'h0, IR_MBIST}, 32'h5, 6, out, "MBIST instruction");
    tap_pause_update(2, "MBIST instruction");
    if (out[1:0] != 2'b01)
      fail($sformatf("Capture-IR with pauses in Shift-IR loads %b, the low bits must be 01", out[3:0]));

    // ENABLE with pauses in mid-shift, and no BIST entry while Pause-DR waits before Update-DR
    tap_to_shift_dr("MBIST enable scan");
    tap_shift_paused(24, 32'h005A5A0D, 32'h00003001, 3, out, "MBIST enable scan");
    if (out[23:0] != 24'h0)
      fail($sformatf("MBIST status before BIST reads %06h with pauses, expected 0", out[23:0]));
    fork
      tap_pause_update(40, "MBIST enable scan");
      begin
        repeat (24) @(negedge tck);
        expect_register(REG_STATUS, STATUS_BIST, 32'h0, "STATUS while Pause-DR holds ENABLE before Update-DR");
      end
    join
    wait_status(STATUS_BIST | STATUS_BUSY, STATUS_BIST | STATUS_BUSY, 4000, "BIST entry after a paused scan");
    tap_idle(4);
    mbist_access(1'b1, 1'b0, out[23:0]);
    if (out[23:0] != 24'h000001)
      fail($sformatf("MBIST status in BIST mode reads %06h, expected ACTIVE alone", out[23:0]));

    // Capture-DR, Exit1 and Update-DR without a shift, so the captured ACTIVE keeps ENABLE and DONE = 0 starts nothing
    tap_quiet_step(1'b1, 1'b0, "MBIST update of the captured status");
    tap_quiet_step(1'b0, 1'b0, "MBIST update of the captured status");
    tap_quiet_step(1'b1, 1'b0, "MBIST update of the captured status");
    tap_quiet_step(1'b1, 1'b0, "MBIST update of the captured status");
    tap_quiet_step(1'b0, 1'b0, "MBIST update of the captured status");
    tap_idle(20);
    expect_register(REG_STATUS, STATUS_BIST | STATUS_BUSY, STATUS_BIST | STATUS_BUSY,
                    "STATUS after an MBIST update of the captured status");

    // Capture-DR to Exit1, a pause, then the status shifted out while ENABLE = 0 goes in
    tap_quiet_step(1'b1, 1'b0, "MBIST exit scan");
    tap_quiet_step(1'b0, 1'b0, "MBIST exit scan");
    tap_quiet_step(1'b1, 1'b0, "MBIST exit scan");
    tap_pause_resume(3, "MBIST exit scan");
    tap_shift_paused(24, 32'h0, 32'h00000080, 2, out, "MBIST exit scan");
    tap_quiet_step(1'b1, 1'b0, "MBIST exit scan");
    tap_quiet_step(1'b0, 1'b0, "MBIST exit scan");
    if (out[23:0] != 24'h000001)
      fail($sformatf("MBIST status after Capture-DR to Exit1 reads %06h, expected ACTIVE alone", out[23:0]));
    wait_status(STATUS_BIST | STATUS_BUSY, 32'h0, 6000, "BIST exit after a paused scan");

    // Capture-IR to Exit1, a pause, then MBIST shifted in
    tap_quiet_step(1'b1, 1'b0, "IR after Capture-IR to Exit1");
    tap_quiet_step(1'b1, 1'b0, "IR after Capture-IR to Exit1");
    tap_quiet_step(1'b0, 1'b0, "IR after Capture-IR to Exit1");
    tap_quiet_step(1'b1, 1'b0, "IR after Capture-IR to Exit1");
    tap_pause_resume(2, "IR after Capture-IR to Exit1");
    tap_shift_paused(4, {28'h0, IR_MBIST}, 32'h0, 0, out, "IR after Capture-IR to Exit1");
    tap_quiet_step(1'b1, 1'b0, "IR after Capture-IR to Exit1");
    tap_quiet_step(1'b0, 1'b0, "IR after Capture-IR to Exit1");
    if (out[1:0] != 2'b01)
      fail($sformatf("Capture-IR, Exit1-IR and Pause-IR leave %b, the low bits must be 01", out[3:0]));
    captured = out[3:0];
    $display("INFO Capture-IR loads %b", captured);

    // 24 bits of MBIST status then 8 of tdi, leaving ENABLE and START at 0
    tap_shift_dr(32, 32'hFFFFFCFC, out);
    if (out != 32'hFC000000)
      fail($sformatf("MBIST scan after Capture-IR to Exit1 returns 0x%08h, expected 0xFC000000", out));

    // Capture-IR, Exit1 and Update-IR without a shift make the captured value the instruction
    tap_quiet_step(1'b1, 1'b0, "IR update of the captured value");
    tap_quiet_step(1'b1, 1'b0, "IR update of the captured value");
    tap_quiet_step(1'b0, 1'b0, "IR update of the captured value");
    tap_quiet_step(1'b1, 1'b0, "IR update of the captured value");
    tap_quiet_step(1'b1, 1'b0, "IR update of the captured value");
    tap_quiet_step(1'b0, 1'b0, "IR update of the captured value");
    tap_shift_dr(32, 32'hFFFFFCFC, out);
    expected = (captured == IR_IDCODE) ? IDCODE_VALUE : 32'hFFFFF9F8;
    if (out != expected)
      fail($sformatf("after an IR update of the captured %b the data register returns 0x%08h, expected 0x%08h",
                     captured, out, expected));

    // Back to IDCODE through Test-Logic-Reset
    tap_reset_by_tms();
    check_idcode("IDCODE after the pause scans");
    if (tap_states_checked != 16'hFFFF)
      fail($sformatf("tdo_enable checked in TAP states %04h only, every state is needed", tap_states_checked));
    expect_register(REG_STATUS, STATUS_BIST | STATUS_BUSY, 32'h0, "STATUS after the pause scans");
  endtask

  // ============================================================
  // Random configurations
  // ============================================================

  task automatic test_random();
    real cycles;
    int  holdoff;
    int  spc;
    int  mode;
    int  stripe;

    for (int phase = 0; phase < 3; phase++) begin
      mark_bank_accesses();
      set_scale(random_range(0, 255), (random_range(0, 7) == 0) ? random_range(0, 4) : random_range(16, 160));
      ahb_write(REG_HOLDOFF, random_range(0, 24));
      set_acquisition(random_range(1, 8), (random_range(0, 3) == 0) ? 255 : random_range(0, 64), 1'b0);
      $display("INFO random phase %0d: N=%0d pretrigger %0d offset %0d gain %0d", phase, config_spc,
               config_pretrigger, config_offset, config_gain);
      for (int r = random_range(2, 4); r > 0; r--) begin
        build_random_record(config_spc);
        capture_record(1'b1, 1'b1, "random record");
        if (random_range(0, 2) == 0)
          set_acquisition(random_range(1, 8), random_range(0, 255), 1'b0);
      end
      wait_all_drawn("random records");
      ready_mode = (phase == 1) ? READY_RANDOM : READY_HIGH;
      mode = random_range(0, 1);
      drain_and_check(mode, random_range(0, 15), $sformatf("random phase %0d", phase));
      check_bank_accesses(1, $sformatf("random phase %0d bank accesses", phase));
      ready_mode = READY_HIGH;
    end

    // HOLDOFF longer than a record sets the record rate, so segments stay in one stripe
    holdoff = random_range(300, 700);
    spc     = random_range(1, 3);
    stripe  = random_range(0, 15);
    mark_bank_accesses();
    set_scale(0, 32);
    ahb_write(REG_HOLDOFF, holdoff);
    config_holdoff = holdoff;
    start_periodic(word_of_rows(8 * stripe + random_range(0, 7), 8 * stripe + random_range(0, 7),
                                8 * stripe + random_range(0, 7), 8 * stripe + random_range(0, 7),
                                8 * stripe + random_range(0, 7), 8 * stripe + random_range(0, 7),
                                8 * stripe + random_range(0, 7), 8 * stripe + random_range(0, 7)),
                   spc, random_range(0, 20));
    measure_record_cycles(2, 6, cycles);
    $display("INFO HOLDOFF %0d at N=%0d: %0.1f cycles per record", holdoff, spc, cycles);
    if (cycles < holdoff - 4 || cycles > holdoff + 40)
      fail($sformatf("HOLDOFF %0d gives %0.1f cycles per record", holdoff, cycles));
    stop_periodic("holdoff");
    drain_and_check(0, 0, "holdoff frame");
    check_bank_accesses(1, "holdoff bank accesses");
  endtask
