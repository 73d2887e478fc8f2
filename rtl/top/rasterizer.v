// ==============================================================
// rasterizer.v  top level of the waveform rasterizer
// ==============================================================

module rasterizer (
  input         clk_smp,
  input         rst_smp_n,
  input  [63:0] adc_sample,
  input         adc_trigger,
  output [63:0] readout_data,
  output        readout_valid,
  input         readout_ready,
  input         hclk,
  input         hresetn,
  input         ahb_hsel,
  input  [31:0] ahb_haddr,
  input  [1:0]  ahb_htrans,
  input         ahb_hwrite,
  input  [2:0]  ahb_hsize,
  input  [2:0]  ahb_hburst,
  input  [3:0]  ahb_hprot,
  input  [31:0] ahb_hwdata,
  input         ahb_hready,
  output [31:0] ahb_hrdata,
  output        ahb_hreadyout,
  output        ahb_hresp,
  input         tck,
  input         trst_n,
  input         tms,
  input         tdi,
  output        tdo,
  output        tdo_enable,
  input         test_mode,
  input         scan_en,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  // --------------------------------------------------------------
  // Clock roots and resets
  // --------------------------------------------------------------

  wire clk_smp_root;
  wire hclk_root;
  wire smp_reset_n;
  wire hreset_n;
  wire tck_reset_n;

  clock_mux u_clock_mux_smp (
    .clock_functional (clk_smp),
    .clock_test       (tck),
    .select_test      (test_mode),
    .clock_out        (clk_smp_root)
  );

  clock_mux u_clock_mux_hclk (
    .clock_functional (hclk),
    .clock_test       (tck),
    .select_test      (test_mode),
    .clock_out        (hclk_root)
  );

  reset_sync u_reset_sync_smp (
    .clock       (clk_smp_root),
    .reset_n_in  (rst_smp_n),
    .test_mode   (test_mode),
    .reset_n_out (smp_reset_n)
  );

  reset_sync u_reset_sync_hclk (
    .clock       (hclk_root),
    .reset_n_in  (hresetn),
    .test_mode   (test_mode),
    .reset_n_out (hreset_n)
  );

  reset_sync u_reset_sync_tck (
    .clock       (tck),
    .reset_n_in  (trst_n),
    .test_mode   (test_mode),
    .reset_n_out (tck_reset_n)
  );

  // --------------------------------------------------------------
  // Configuration and status
  // --------------------------------------------------------------

  wire [2:0]  cfg_spc;
  wire [7:0]  cfg_pretrigger;
  wire        cfg_enable;
  wire [7:0]  cfg_offset;
  wire [7:0]  cfg_gain;
  wire [31:0] cfg_holdoff;
  wire        cfg_drain_mode;
  wire [3:0]  cfg_decay_shift;
  wire        cmd_single;
  wire        cmd_drain;
  wire        config_ready;
  wire        status_busy;
  wire        status_capturing;
  wire        status_drawing;
  wire        status_drain_pending;
  wire        status_draining;
  wire [15:0] record_count;
  wire [15:0] frame_records;

  wire        mbist_enable;
  wire        mbist_start_toggle;
  wire        mbist_active;
  wire        mbist_done;
  wire [19:0] mbist_fail;
  wire        functional_flush;
  wire        memory_quiet;
  wire        bist_enable;
  wire        bist_start;

  wire        capture_bist_mode;
  wire        capture_bist_write_enable;
  wire [7:0]  capture_bist_write_address;
  wire [31:0] capture_bist_write_data;
  wire        capture_bist_read_enable;
  wire [7:0]  capture_bist_read_address;
  wire [127:0] capture_read_data;

  ahb_registers u_ahb_registers (
    .hclk                 (hclk_root),
    .hreset_n             (hreset_n),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hburst           (ahb_hburst),
    .ahb_hprot            (ahb_hprot),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .clk_smp              (clk_smp_root),
    .smp_reset_n          (smp_reset_n),
    .test_enable          (scan_en),
    .cfg_spc              (cfg_spc),
    .cfg_pretrigger       (cfg_pretrigger),
    .cfg_enable           (cfg_enable),
    .cfg_offset           (cfg_offset),
    .cfg_gain             (cfg_gain),
    .cfg_holdoff          (cfg_holdoff),
    .cfg_drain_mode       (cfg_drain_mode),
    .cfg_decay_shift      (cfg_decay_shift),
    .cmd_single           (cmd_single),
    .cmd_drain            (cmd_drain),
    .config_ready         (config_ready),
    .status_busy          (status_busy),
    .status_capturing     (status_capturing),
    .status_drawing       (status_drawing),
    .status_drain_pending (status_drain_pending),
    .status_draining      (status_draining),
    .status_bist          (mbist_active),
    .record_count         (record_count),
    .frame_records        (frame_records)
  );

  tap_controller u_tap_controller (
    .tck                (tck),
    .tck_reset_n        (tck_reset_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .tdo_enable         (tdo_enable),
    .mbist_enable       (mbist_enable),
    .mbist_start_toggle (mbist_start_toggle),
    .mbist_active       (mbist_active),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail)
  );

  // --------------------------------------------------------------
  // Partition status at the channel end
  // --------------------------------------------------------------

  wire [3:0]  partition_bist_done;
  wire [15:0] partition_bist_fail;
  wire [3:0]  partition_busy;
  reg  [3:0]  bist_done_seen;
  reg  [15:0] bist_fail_seen;

  always @(posedge clk_smp_root or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      bist_done_seen <= 4'd0;
      bist_fail_seen <= 16'd0;
    end else begin
      bist_done_seen <= partition_bist_done;
      bist_fail_seen <= partition_bist_fail;
    end
  end

  mbist_controller u_mbist_controller (
    .clk_smp                    (clk_smp_root),
    .smp_reset_n                (smp_reset_n),
    .test_enable                (scan_en),
    .mbist_enable               (mbist_enable),
    .mbist_start_toggle         (mbist_start_toggle),
    .mbist_active               (mbist_active),
    .mbist_done                 (mbist_done),
    .mbist_fail                 (mbist_fail),
    .functional_flush           (functional_flush),
    .memory_quiet               (memory_quiet),
    .bist_enable                (bist_enable),
    .bist_start                 (bist_start),
    .partition_bist_done        (bist_done_seen),
    .partition_bist_fail        (bist_fail_seen),
    .capture_bist_mode          (capture_bist_mode),
    .capture_bist_write_enable  (capture_bist_write_enable),
    .capture_bist_write_address (capture_bist_write_address),
    .capture_bist_write_data    (capture_bist_write_data),
    .capture_bist_read_enable   (capture_bist_read_enable),
    .capture_bist_read_address  (capture_bist_read_address),
    .capture_read_data          (capture_read_data)
  );

  // --------------------------------------------------------------
  // Sample path
  // --------------------------------------------------------------

  wire [63:0] scaled_word;
  wire        scaled_trigger;

  sample_scaler u_sample_scaler (
    .clock          (clk_smp_root),
    .reset_n        (smp_reset_n),
    .adc_sample     (adc_sample),
    .adc_trigger    (adc_trigger),
    .offset         (cfg_offset),
    .gain           (cfg_gain),
    .scaled_word    (scaled_word),
    .scaled_trigger (scaled_trigger)
  );

  wire [1:0]  half_full;
  wire [15:0] half_start;
  wire [5:0]  half_spc;
  wire [1:0]  half_release;
  wire [1:0]  read_enable;
  wire [7:0]  read_address;

  capture_control u_capture_control (
    .clock              (clk_smp_root),
    .reset_n            (smp_reset_n),
    .test_enable        (scan_en),
    .functional_flush   (functional_flush),
    .memory_quiet       (memory_quiet),
    .config_ready       (config_ready),
    .cfg_enable         (cfg_enable),
    .cmd_single         (cmd_single),
    .cfg_spc            (cfg_spc),
    .cfg_pretrigger     (cfg_pretrigger),
    .cfg_holdoff        (cfg_holdoff),
    .scaled_word        (scaled_word),
    .scaled_trigger     (scaled_trigger),
    .half_full          (half_full),
    .half_start         (half_start),
    .half_spc           (half_spc),
    .half_release       (half_release),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (capture_read_data),
    .capturing          (status_capturing),
    .bist_mode          (capture_bist_mode),
    .bist_write_enable  (capture_bist_write_enable),
    .bist_write_address (capture_bist_write_address),
    .bist_write_data    (capture_bist_write_data),
    .bist_read_enable   (capture_bist_read_enable),
    .bist_read_address  (capture_bist_read_address)
  );

  // --------------------------------------------------------------
  // Segments
  // --------------------------------------------------------------

  wire        drain_hold;
  wire        generator_held;
  wire        datapath_idle;
  wire        word_valid;
  wire        word_ready;
  wire [63:0] word_data;
  wire [7:0]  word_lookahead;
  wire [7:0]  word_column;
  wire [2:0]  word_phase;
  wire [2:0]  word_spc;

  segment_generator u_segment_generator (
    .clock            (clk_smp_root),
    .reset_n          (smp_reset_n),
    .test_enable      (scan_en),
    .functional_flush (functional_flush),
    .half_full        (half_full),
    .half_start       (half_start),
    .half_spc         (half_spc),
    .half_release     (half_release),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_data        (capture_read_data),
    .drain_hold       (drain_hold),
    .generator_held   (generator_held),
    .drawing          (status_drawing),
    .record_count     (record_count),
    .word_valid       (word_valid),
    .word_ready       (word_ready),
    .word_data        (word_data),
    .word_lookahead   (word_lookahead),
    .word_column      (word_column),
    .word_phase       (word_phase),
    .word_spc         (word_spc)
  );

  wire [3:0]  seg_valid;
  wire [3:0]  seg_ready;
  wire [23:0] seg_column;
  wire [27:0] seg_row_low;
  wire [27:0] seg_row_high;

  segment_dispatch u_segment_dispatch (
    .clock            (clk_smp_root),
    .reset_n          (smp_reset_n),
    .test_enable      (scan_en),
    .functional_flush (functional_flush),
    .word_valid       (word_valid),
    .word_ready       (word_ready),
    .word_data        (word_data),
    .word_lookahead   (word_lookahead),
    .word_column      (word_column),
    .word_phase       (word_phase),
    .word_spc         (word_spc),
    .generator_held   (generator_held),
    .datapath_idle    (datapath_idle),
    .seg_valid        (seg_valid),
    .seg_ready        (seg_ready),
    .seg_column       (seg_column),
    .seg_row_low      (seg_row_low),
    .seg_row_high     (seg_row_high)
  );

  // --------------------------------------------------------------
  // Readout
  // --------------------------------------------------------------

  wire        cfg_drain_start;
  wire [3:0]  drain_valid;
  wire [3:0]  drain_ready;
  wire [63:0] drain_data;

  readout_merge u_readout_merge (
    .clock                (clk_smp_root),
    .reset_n              (smp_reset_n),
    .test_enable          (scan_en),
    .functional_flush     (functional_flush),
    .cmd_drain            (cmd_drain),
    .mbist_active         (mbist_active),
    .record_count         (record_count),
    .datapath_idle        (datapath_idle),
    .partition_busy       (partition_busy),
    .generator_hold       (drain_hold),
    .cfg_drain_start      (cfg_drain_start),
    .drain_valid          (drain_valid),
    .drain_ready          (drain_ready),
    .drain_data           (drain_data),
    .readout_data         (readout_data),
    .readout_valid        (readout_valid),
    .readout_ready        (readout_ready),
    .frame_records        (frame_records),
    .status_busy          (status_busy),
    .status_drain_pending (status_drain_pending),
    .status_draining      (status_draining)
  );

  // --------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------

  raster_partition u_partition0 (
    .clk_smp         (clk_smp_root),
    .rst_smp_n       (smp_reset_n),
    .seg_valid       (seg_valid[0]),
    .seg_ready       (seg_ready[0]),
    .seg_column      (seg_column[5:0]),
    .seg_row_low     (seg_row_low[6:0]),
    .seg_row_high    (seg_row_high[6:0]),
    .drain_data      (drain_data[15:0]),
    .drain_valid     (drain_valid[0]),
    .drain_ready     (drain_ready[0]),
    .cfg_decay_shift (cfg_decay_shift),
    .cfg_drain_mode  (cfg_drain_mode),
    .cfg_drain_start (cfg_drain_start),
    .cfg_busy        (partition_busy[0]),
    .bist_enable     (bist_enable),
    .bist_start      (bist_start),
    .bist_done       (partition_bist_done[0]),
    .bist_fail       (partition_bist_fail[3:0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0])
  );

  raster_partition u_partition1 (
    .clk_smp         (clk_smp_root),
    .rst_smp_n       (smp_reset_n),
    .seg_valid       (seg_valid[1]),
    .seg_ready       (seg_ready[1]),
    .seg_column      (seg_column[11:6]),
    .seg_row_low     (seg_row_low[13:7]),
    .seg_row_high    (seg_row_high[13:7]),
    .drain_data      (drain_data[31:16]),
    .drain_valid     (drain_valid[1]),
    .drain_ready     (drain_ready[1]),
    .cfg_decay_shift (cfg_decay_shift),
    .cfg_drain_mode  (cfg_drain_mode),
    .cfg_drain_start (cfg_drain_start),
    .cfg_busy        (partition_busy[1]),
    .bist_enable     (bist_enable),
    .bist_start      (bist_start),
    .bist_done       (partition_bist_done[1]),
    .bist_fail       (partition_bist_fail[7:4]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  raster_partition u_partition2 (
    .clk_smp         (clk_smp_root),
    .rst_smp_n       (smp_reset_n),
    .seg_valid       (seg_valid[2]),
    .seg_ready       (seg_ready[2]),
    .seg_column      (seg_column[17:12]),
    .seg_row_low     (seg_row_low[20:14]),
    .seg_row_high    (seg_row_high[20:14]),
    .drain_data      (drain_data[47:32]),
    .drain_valid     (drain_valid[2]),
    .drain_ready     (drain_ready[2]),
    .cfg_decay_shift (cfg_decay_shift),
    .cfg_drain_mode  (cfg_drain_mode),
    .cfg_drain_start (cfg_drain_start),
    .cfg_busy        (partition_busy[2]),
    .bist_enable     (bist_enable),
    .bist_start      (bist_start),
    .bist_done       (partition_bist_done[2]),
    .bist_fail       (partition_bist_fail[11:8]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  raster_partition u_partition3 (
    .clk_smp         (clk_smp_root),
    .rst_smp_n       (smp_reset_n),
    .seg_valid       (seg_valid[3]),
    .seg_ready       (seg_ready[3]),
    .seg_column      (seg_column[23:18]),
    .seg_row_low     (seg_row_low[27:21]),
    .seg_row_high    (seg_row_high[27:21]),
    .drain_data      (drain_data[63:48]),
    .drain_valid     (drain_valid[3]),
    .drain_ready     (drain_ready[3]),
    .cfg_decay_shift (cfg_decay_shift),
    .cfg_drain_mode  (cfg_drain_mode),
    .cfg_drain_start (cfg_drain_start),
    .cfg_busy        (partition_busy[3]),
    .bist_enable     (bist_enable),
    .bist_start      (bist_start),
    .bist_done       (partition_bist_done[3]),
    .bist_fail       (partition_bist_fail[15:12]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

endmodule
