// ==============================================================
// RM_IHPSG13_2P_1024x32_c2_bm_bist.v  bench model of the raster bank macro
// ==============================================================

`timescale 1ns/1ps

// Access counts and run-time stuck bits of the 16 raster banks, indexed 4P + b for bank b of
// partition P and shared with the bench. The guard keeps them single where a flow reads this file twice.
`ifndef RASTER_BANK_MONITOR
`define RASTER_BANK_MONITOR
int unsigned bank_reads[16]      = '{default: 0};
int unsigned bank_writes[16]     = '{default: 0};
bit [31:0]   bank_stuck_bits[16] = '{default: 32'h0};

// Words that the bench writes straight into the banks, applied on each change of bank_preload_serial
int unsigned bank_preload_serial          = 0;
int          bank_preload_count           = 0;
int          bank_preload_slot[16384]     = '{default: -1};
bit [9:0]    bank_preload_address[16384]  = '{default: 10'h0};
bit [31:0]   bank_preload_data[16384]     = '{default: 32'h0};

// The BIST enable timing checks start once the bench has taken every reset through its
// power-on pulse. Before that the registers hold their start states, random in gate-level
// runs, and the sweep after reset clears whatever such cycles wrote.
bit          bank_checks_armed            = 1'b0;
`endif

module RM_IHPSG13_2P_1024x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [9:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [9:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [9:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [9:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  localparam WORDS       = 1024;
  localparam FAULT_WORD  = 19;
  localparam FAULT_BIT   = 5;

  reg [31:0] memory [0:WORDS-1];
  reg [31:0] a_read_data;
  reg [31:0] b_read_data;

  assign A_DOUT = a_read_data;
  assign B_DOUT = b_read_data;

  // Port multiplexers
  wire        a_clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        a_enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        a_write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        a_read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [9:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire        b_clock   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        b_enable  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        b_write   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        b_read    = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [9:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_data    = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_mask    = B_BIST_EN ? B_BIST_BM   : B_BM;

  // Fault and timing setup
  reg     fault_active;
  real    period_ns;
  string  fault_name;
  string  instance_name;
  string  path;
  string  fault_part;
  integer index;
  integer search_from;
  integer part_begin;
  integer part_end;
  integer found_at;
  integer partition;
  integer bank;
  integer slot;

  initial begin
    fault_active  = 1'b0;
    period_ns     = 10.0;
    // Netlists escape flattened names, so backslashes and spaces are dropped before matching
    path          = $sformatf("%m");
    instance_name = "";
    for (index = 0; index < path.len(); index = index + 1)
      if (path[index] != "\\" && path[index] != " ")
        instance_name = {instance_name, path.substr(index, index)};
    // Monitor slot from the partition and bank numbers in the name
    partition = -1;
    bank      = -1;
    for (index = 0; index + 4 < instance_name.len(); index = index + 1) begin
      if (index + 9 < instance_name.len() && instance_name.substr(index, index + 8) == "partition" &&
          instance_name[index + 9] >= "0" && instance_name[index + 9] <= "3")
        partition = instance_name[index + 9] - "0";
      if (instance_name.substr(index, index + 3) == "bank" && instance_name[index + 4] >= "0" &&
          instance_name[index + 4] <= "3")
        bank = instance_name[index + 4] - "0";
    end
    slot = (partition >= 0 && bank >= 0) ? 4 * partition + bank : -1;
    if (slot < 0)
      $error("%m: no partition and bank number in the instance name");

    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    // Each dotted part of the fault name is searched in order, because
    // a flattened netlist renames the levels below a hardened partition
    // (u_bank1 becomes u_u_bank1)
    if ($value$plusargs("fault=%s", fault_name)) begin
      fault_active = 1'b1;
      search_from  = 0;
      part_begin   = 0;
      for (part_end = 0; part_end <= fault_name.len(); part_end = part_end + 1)
        if (part_end == fault_name.len() || fault_name[part_end] == ".") begin
          fault_part = fault_name.substr(part_begin, part_end - 1);
          found_at   = -1;
          for (index = search_from; found_at < 0 && index + fault_part.len() <= instance_name.len(); index = index + 1)
            if (instance_name.substr(index, index + fault_part.len() - 1) == fault_part)
              found_at = index;
          if (found_at < 0)
            fault_active = 1'b0;
          else
            search_from = found_at + fault_part.len();
          part_begin = part_end + 1;
        end
      if (fault_active)
        $display("MODEL %s word %0d bit %0d stuck at 1", instance_name, FAULT_WORD, FAULT_BIT);
    end

    // Power-up contents are undefined, so start from noise
    for (index = 0; index < WORDS; index = index + 1)
      memory[index] = $urandom;
    a_read_data = $urandom;
    b_read_data = $urandom;
  end

  function [31:0] stored_word(input [9:0] address, input [31:0] old_word, input [31:0] data, input [31:0] mask);
    begin
      stored_word = (old_word & ~mask) | (data & mask);
      if (fault_active && address == FAULT_WORD)
        stored_word[FAULT_BIT] = 1'b1;
      if (slot >= 0 && address == FAULT_WORD)
        stored_word = stored_word | bank_stuck_bits[slot];
    end
  endfunction

  // Same-edge bookkeeping for the collision and clock checks
  reg        clock_seen = 1'b0;
  real       a_time = -1.0;
  real       b_time = -1.0;
  reg        a_did_read;
  reg        a_did_write;
  reg        b_did_read;
  reg        b_did_write;
  reg [9:0]  a_last_address;
  reg [9:0]  b_last_address;

  // The macro resolves no conflict between its ports, on the BIST pins either
  task check_collision;
    begin
      if (a_time == b_time && a_last_address == b_last_address &&
          ((a_did_write && (b_did_read || b_did_write)) || (b_did_write && a_did_read)))
        $error("%m: read and write of word %0d on the same edge at %0t", a_last_address, $time);
    end
  endtask

  // Port A
  always @(posedge a_clock) begin
    a_did_read     = a_enable && a_read && !a_write;
    a_did_write    = a_enable && a_write;
    a_last_address = a_address;
    a_time         = $realtime;
    if (a_enable && a_write) begin
      memory[a_address] <= stored_word(a_address, memory[a_address], a_data, a_mask);
      if (a_read)
        a_read_data <= stored_word(a_address, memory[a_address], a_data, a_mask);
    end else if (a_enable && a_read) begin
      a_read_data <= memory[a_address];
    end
    if (a_enable && (a_read || a_write))
      check_collision;
    if (a_enable && (a_read || a_write))
      check_access_window;
    // One gate in the wrapper clocks both ports and opens only for an access.
    // Scan shift opens it as well, and the bench holds scan_en at 0. The first
    // edge is not judged, because the gate's latch may start open from a random state.
    if (clock_seen && !a_enable && !b_enable)
      $error("%m: macro clock edge with no port enabled at %0t", $time);
    clock_seen = 1'b1;
    if (slot >= 0 && a_did_write)
      bank_writes[slot] = bank_writes[slot] + 1;
    if (slot >= 0 && a_did_read)
      bank_reads[slot] = bank_reads[slot] + 1;
  end

  // Port B
  always @(posedge b_clock) begin
    b_did_read     = b_enable && b_read && !b_write;
    b_did_write    = b_enable && b_write;
    b_last_address = b_address;
    b_time         = $realtime;
    if (b_enable && b_write) begin
      memory[b_address] <= stored_word(b_address, memory[b_address], b_data, b_mask);
      if (b_read)
        b_read_data <= stored_word(b_address, memory[b_address], b_data, b_mask);
    end else if (b_enable && b_read) begin
      b_read_data <= memory[b_address];
    end
    if (b_enable && (b_read || b_write))
      check_collision;
    if (b_enable && (b_read || b_write))
      check_access_window;
    if (slot >= 0 && b_did_write)
      bank_writes[slot] = bank_writes[slot] + 1;
    if (slot >= 0 && b_did_read)
      bank_reads[slot] = bank_reads[slot] + 1;
  end

  // Preload from the bench, taken only while the pipelines are idle
  always @(bank_preload_serial) begin
    for (int i = 0; i < bank_preload_count; i++)
      if (bank_preload_slot[i] == slot)
        memory[bank_preload_address[i]] <= bank_preload_data[i];
  end

  // No access in the cycle before or after a BIST enable change
  real last_access_time = -1000.0;
  real last_change_time = -1000.0;

  task check_access_window;
    begin
      if (bank_checks_armed && $realtime - last_change_time <= 1.5 * period_ns)
        $error("%m: access %0.1f ns after a BIST enable change", $realtime - last_change_time);
      last_access_time = $realtime;
    end
  endtask

  always @(A_BIST_EN or B_BIST_EN) begin
    if ($realtime > 0.0) begin
      if (bank_checks_armed && $realtime - last_access_time <= 0.5 * period_ns)
        $error("%m: BIST enable changed %0.1f ns after an access", $realtime - last_access_time);
      last_change_time = $realtime;
    end
  end

endmodule
