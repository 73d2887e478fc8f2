// ==============================================================
// virus_window_tb.sv  testbench run with an activity window
// ==============================================================

`timescale 1ns/1ps

module virus_window_tb;

  rasterizer_tb bench ();

  // Activity window
  // The window is dumped only when both plusargs are given. The run then
  // stops at the window end, so its verdict comes from a run without them.
  real   from_ns;
  real   to_ns;
  string dump_file;

  initial begin
    if ($value$plusargs("activity_from_ns=%f", from_ns) && $value$plusargs("activity_to_ns=%f", to_ns)) begin
      if (!$value$plusargs("activity_file=%s", dump_file))
        dump_file = "activity.vcd";
      if (to_ns <= from_ns) begin
        $display("ACTIVITY FAIL window %0.3f to %0.3f ns is empty", from_ns, to_ns);
        $finish;
      end
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      $display("ACTIVITY from %0.3f ns", $realtime);
      #(to_ns - from_ns);
      $dumpflush;
      $display("ACTIVITY to %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
