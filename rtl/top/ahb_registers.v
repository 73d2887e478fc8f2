// ==============================================================
// ahb_registers.v  AHB-Lite register file with clk_smp transfer
// ==============================================================

module ahb_registers (
  input         hclk,
  input         hreset_n,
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
  input         clk_smp,
  input         smp_reset_n,
  input         test_enable,
  output [2:0]  cfg_spc,
  output [7:0]  cfg_pretrigger,
  output        cfg_enable,
  output [7:0]  cfg_offset,
  output [7:0]  cfg_gain,
  output [31:0] cfg_holdoff,
  output        cfg_drain_mode,
  output [3:0]  cfg_decay_shift,
  output        cmd_single,
  output        cmd_drain,
  output        config_ready,
  input         status_busy,
  input         status_capturing,
  input         status_drawing,
  input         status_drain_pending,
  input         status_draining,
  input         status_bist,
  input  [15:0] record_count,
  input  [15:0] frame_records
);

  // --------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------

  localparam [5:0]  INDEX_ID            = 6'd0;
  localparam [5:0]  INDEX_ACQ_CONFIG    = 6'd1;
  localparam [5:0]  INDEX_SCALE         = 6'd2;
  localparam [5:0]  INDEX_HOLDOFF       = 6'd3;
  localparam [5:0]  INDEX_DRAIN_CONFIG  = 6'd4;
  localparam [5:0]  INDEX_COMMAND       = 6'd5;
  localparam [5:0]  INDEX_STATUS        = 6'd6;
  localparam [5:0]  INDEX_RECORD_COUNT  = 6'd7;
  localparam [5:0]  INDEX_FRAME_RECORDS = 6'd8;

  localparam [31:0] ID_VALUE            = 32'h52415731;
  localparam [7:0]  GAIN_RESET          = 8'd32;

  // Configuration word, the same layout on both sides:
  // [2:0] SPC, [10:3] PRETRIGGER, [11] ENABLE, [19:12] OFFSET,
  // [27:20] GAIN, [43:28] HOLDOFF[15:0], [44] MODE, [48:45] SHIFT,
  // [64:49] HOLDOFF[31:16]
  localparam [64:0] CONFIG_RESET = {16'd0, 4'd0, 1'b0, 16'd0, GAIN_RESET, 8'd0, 1'b0, 8'd0, 3'd0};

  // --------------------------------------------------------------
  // AHB address and data phase
  // --------------------------------------------------------------

  wire [5:0] address_index     = ahb_haddr[7:2];
  wire       address_valid     = ahb_hsel & ahb_htrans[1];
  wire       address_smp_range = (address_index >= INDEX_ACQ_CONFIG) & (address_index <= INDEX_COMMAND);
  wire       address_smp_write = address_valid & ahb_hwrite & address_smp_range;

  reg        data_valid;
  reg        data_write;
  reg  [5:0] data_index;
  reg        hreadyout;

  always @(posedge hclk or negedge hreset_n) begin
    if (!hreset_n) begin
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_index <= 6'd0;
    end else if (ahb_hready) begin
      data_valid <= address_valid;
      data_write <= ahb_hwrite;
      data_index <= address_index;
    end
  end

  // Write commit per register
  wire data_smp_range = (data_index >= INDEX_ACQ_CONFIG) & (data_index <= INDEX_COMMAND);
  wire data_smp_write = data_valid & data_write & data_smp_range;
  wire write_commit   = data_valid & data_write & hreadyout;
  wire commit_smp     = data_smp_write & hreadyout;
  wire commit_acq     = write_commit & (data_index == INDEX_ACQ_CONFIG);
  wire commit_scale   = write_commit & (data_index == INDEX_SCALE);
  wire commit_holdoff = write_commit & (data_index == INDEX_HOLDOFF);
  wire commit_drain   = write_commit & (data_index == INDEX_DRAIN_CONFIG);
  wire commit_command = write_commit & (data_index == INDEX_COMMAND);
  wire commit_status  = write_commit & (data_index == INDEX_STATUS);

  // --------------------------------------------------------------
  // hclk copies of the clk_smp registers
  // --------------------------------------------------------------

  wire        acq_clock;
  wire        scale_clock;
  wire        holdoff_clock;
  wire        drain_clock;

  reg  [2:0]  acq_spc;
  reg  [7:0]  acq_pretrigger;
  reg         acq_enable;
  reg  [7:0]  scale_offset;
  reg  [7:0]  scale_gain;
  reg  [31:0] holdoff_cycles;
  reg         drain_mode;
  reg  [3:0]  drain_shift;

  clock_gate u_acq_gate (
    .clock       (hclk),
    .enable      (commit_acq),
    .test_enable (test_enable),
    .gated_clock (acq_clock)
  );

  clock_gate u_scale_gate (
    .clock       (hclk),
    .enable      (commit_scale),
    .test_enable (test_enable),
    .gated_clock (scale_clock)
  );

  clock_gate u_holdoff_gate (
    .clock       (hclk),
    .enable      (commit_holdoff),
    .test_enable (test_enable),
    .gated_clock (holdoff_clock)
  );

  clock_gate u_drain_gate (
    .clock       (hclk),
    .enable      (commit_drain),
    .test_enable (test_enable),
    .gated_clock (drain_clock)
  );

  always @(posedge acq_clock or negedge hreset_n) begin
    if (!hreset_n) begin
      acq_spc        <= 3'd0;
      acq_pretrigger <= 8'd0;
      acq_enable     <= 1'b0;
    end else begin
      acq_spc        <= ahb_hwdata[2:0];
      acq_pretrigger <= ahb_hwdata[15:8];
      acq_enable     <= ahb_hwdata[16];
    end
  end

  always @(posedge scale_clock or negedge hreset_n) begin
    if (!hreset_n) begin
      scale_offset <= 8'd0;
      scale_gain   <= GAIN_RESET;
    end else begin
      scale_offset <= ahb_hwdata[7:0];
      scale_gain   <= ahb_hwdata[15:8];
    end
  end

  always @(posedge holdoff_clock or negedge hreset_n) begin
    if (!hreset_n)
      holdoff_cycles <= 32'd0;
    else
      holdoff_cycles <= ahb_hwdata[31:0];
  end

  always @(posedge drain_clock or negedge hreset_n) begin
    if (!hreset_n) begin
      drain_mode  <= 1'b0;
      drain_shift <= 4'd0;
    end else begin
      drain_mode  <= ahb_hwdata[0];
      drain_shift <= ahb_hwdata[7:4];
    end
  end

  wire [64:0] config_hclk = {holdoff_cycles[31:16], drain_shift, drain_mode, holdoff_cycles[15:0],
                             scale_gain, scale_offset, acq_enable, acq_pretrigger, acq_spc};

  // --------------------------------------------------------------
  // Transfer to clk_smp, hclk side
  // --------------------------------------------------------------

  wire        acknowledge_sync;
  wire        link_armed_sync;
  wire        ready_sync;
  wire [5:0]  status_sync;
  wire [15:0] record_gray_sync;
  wire [15:0] frame_gray_sync;

  reg         request;
  reg         send_pending;
  reg  [1:0]  command_pending;
  reg         cancelled;

  // Every transfer carries the whole configuration, so a transfer
  // started after a reset of either side also resynchronizes them.
  wire link_idle  = ~request & ~acknowledge_sync;
  wire link_start = link_idle & link_armed_sync & (send_pending | ~ready_sync);
  wire link_abort = request & ~acknowledge_sync & ~link_armed_sync;

  // Pending commands
  wire [1:0] command_written = commit_command ? ahb_hwdata[1:0] : 2'b00;
  wire [1:0] command_kept    = link_start ? 2'b00 : command_pending;
  wire [1:0] command_next    = ready_sync ? (command_kept | command_written) : 2'b00;

  // Link state and wait states
  wire request_next      = link_start | (request & ~acknowledge_sync & link_armed_sync);
  wire send_pending_next = commit_smp | (send_pending & ~link_start);

  // A send still waiting for clk_smp to leave reset does not hold the
  // bus, so writes are taken at full rate while clk_smp is in reset.
  wire link_busy_next = request_next | acknowledge_sync | (send_pending_next & link_armed_sync);
  wire next_smp_write = ahb_hready ? address_smp_write : data_smp_write;

  always @(posedge hclk or negedge hreset_n) begin
    if (!hreset_n)
      hreadyout <= 1'b1;
    else
      hreadyout <= ~next_smp_write | ~link_busy_next;
  end

  always @(posedge hclk or negedge hreset_n) begin
    if (!hreset_n) begin
      request         <= 1'b0;
      send_pending    <= 1'b1;
      command_pending <= 2'b00;
    end else begin
      request         <= request_next;
      send_pending    <= send_pending_next;
      command_pending <= command_next;
    end
  end

  // Transfer holding register
  wire        transfer_clock;
  reg  [64:0] transfer_config;
  reg         transfer_single;
  reg         transfer_drain;

  clock_gate u_transfer_gate (
    .clock       (hclk),
    .enable      (link_start),
    .test_enable (test_enable),
    .gated_clock (transfer_clock)
  );

  // No reset here: an hresetn in mid-transfer must not change the data
  // that clk_smp may be sampling. Every start reloads all of it.
  always @(posedge transfer_clock) begin
    transfer_config <= config_hclk;
    transfer_single <= command_pending[0] & ready_sync;
    transfer_drain  <= command_pending[1] & ready_sync;
  end

  // Cancelled commands
  wire command_refused = commit_command & ~ready_sync & (|ahb_hwdata[1:0]);
  wire command_dropped = ~ready_sync & (|command_pending);
  wire command_aborted = link_abort & (transfer_single | transfer_drain);
  wire cancel_event    = command_refused | command_dropped | command_aborted;
  wire cancel_clear    = commit_status & ahb_hwdata[8];

  always @(posedge hclk or negedge hreset_n) begin
    if (!hreset_n)
      cancelled <= 1'b0;
    else if (cancel_event)
      cancelled <= 1'b1;
    else if (cancel_clear)
      cancelled <= 1'b0;
  end

  // --------------------------------------------------------------
  // Transfer to clk_smp, clk_smp side
  // --------------------------------------------------------------

  wire        request_sync;
  wire        config_clock;

  reg         link_armed;
  reg         acknowledge;
  reg  [64:0] smp_config;
  reg         smp_ready;
  reg         single_pulse;
  reg         drain_pulse;

  // Reset to 1 so that a request still high from before a clk_smp
  // reset is not taken as new. Capture waits until it has been seen low.
  sync_bits #(
    .WIDTH       (1),
    .RESET_VALUE (1)
  ) u_request_sync (
    .clock    (clk_smp),
    .reset_n  (smp_reset_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Capture and acknowledge
  wire capture = link_armed & request_sync & ~acknowledge;

  always @(posedge clk_smp or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      link_armed   <= 1'b0;
      acknowledge  <= 1'b0;
      smp_ready    <= 1'b0;
      single_pulse <= 1'b0;
      drain_pulse  <= 1'b0;
    end else begin
      link_armed   <= link_armed | ~request_sync;
      acknowledge  <= capture | (acknowledge & request_sync);
      smp_ready    <= smp_ready | capture;
      single_pulse <= capture & transfer_single;
      drain_pulse  <= capture & transfer_drain;
    end
  end

  clock_gate u_config_gate (
    .clock       (clk_smp),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clock (config_clock)
  );

  // ENABLE resets to 0 and changes only with smp_ready, so cfg_enable
  // is 0 whenever config_ready is 0.
  always @(posedge config_clock or negedge smp_reset_n) begin
    if (!smp_reset_n)
      smp_config <= CONFIG_RESET;
    else
      smp_config <= transfer_config;
  end

  // Configuration outputs
  assign cfg_spc         = smp_config[2:0];
  assign cfg_pretrigger  = smp_config[10:3];
  assign cfg_enable      = smp_config[11];
  assign cfg_offset      = smp_config[19:12];
  assign cfg_gain        = smp_config[27:20];
  assign cfg_holdoff     = {smp_config[64:49], smp_config[43:28]};
  assign cfg_drain_mode  = smp_config[44];
  assign cfg_decay_shift = smp_config[48:45];
  assign cmd_single      = single_pulse;
  assign cmd_drain       = drain_pulse;
  assign config_ready    = smp_ready;

  // --------------------------------------------------------------
  // Status and record counts to hclk
  // --------------------------------------------------------------

  reg  [5:0]  status_level;
  reg  [15:0] record_gray;
  reg  [15:0] frame_gray;

  // Register the status levels first so that no glitch of the
  // datapath logic reaches the synchronizers. BUSY (bit 0) resets to
  // 1, because the partitions are in reset with this side.
  always @(posedge clk_smp or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      status_level <= 6'b000001;
      record_gray  <= 16'd0;
      frame_gray   <= 16'd0;
    end else begin
      status_level <= {status_bist, status_draining, status_drain_pending,
                       status_drawing, status_capturing, status_busy};
      record_gray  <= record_count ^ (record_count >> 1);
      frame_gray   <= frame_records ^ (frame_records >> 1);
    end
  end

  // Reset to 1 so that an acknowledge still high from before an
  // hresetn keeps the link busy until clk_smp has dropped it.
  sync_bits #(
    .WIDTH       (1),
    .RESET_VALUE (1)
  ) u_acknowledge_sync (
    .clock    (hclk),
    .reset_n  (hreset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  sync_bits #(
    .WIDTH       (8),
    .RESET_VALUE (0)
  ) u_status_sync (
    .clock    (hclk),
    .reset_n  (hreset_n),
    .data_in  ({status_level, smp_ready, link_armed}),
    .data_out ({status_sync, ready_sync, link_armed_sync})
  );

  sync_bits #(
    .WIDTH       (32),
    .RESET_VALUE (0)
  ) u_count_sync (
    .clock    (hclk),
    .reset_n  (hreset_n),
    .data_in  ({frame_gray, record_gray}),
    .data_out ({frame_gray_sync, record_gray_sync})
  );

  // Gray to binary
  wire [15:0] record_count_hclk;
  wire [15:0] frame_records_hclk;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : gray_decode
      assign record_count_hclk[bit_index]  = ^record_gray_sync[15:bit_index];
      assign frame_records_hclk[bit_index] = ^frame_gray_sync[15:bit_index];
    end
  endgenerate

  // --------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------

  reg [31:0] read_data;

  always @* begin
    case (data_index)
      INDEX_ID:            read_data = ID_VALUE;
      INDEX_ACQ_CONFIG:    read_data = {15'd0, acq_enable, acq_pretrigger, 5'd0, acq_spc};
      INDEX_SCALE:         read_data = {16'd0, scale_gain, scale_offset};
      INDEX_HOLDOFF:       read_data = holdoff_cycles;
      INDEX_DRAIN_CONFIG:  read_data = {24'd0, drain_shift, 3'd0, drain_mode};
      INDEX_STATUS:        read_data = {23'd0, cancelled, 1'b0, status_sync, ready_sync};
      INDEX_RECORD_COUNT:  read_data = {16'd0, record_count_hclk};
      INDEX_FRAME_RECORDS: read_data = {16'd0, frame_records_hclk};
      default:             read_data = 32'd0;
    endcase
  end

  assign ahb_hrdata    = read_data;
  assign ahb_hreadyout = hreadyout;
  assign ahb_hresp     = 1'b0;

endmodule
