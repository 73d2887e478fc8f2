// ==============================================================
// clock_source.v  free-running clock on the solver step
// ==============================================================

module clock_source (
  output reg clock
);

  always @($global_clock)
    clock <= !clock;

endmodule
