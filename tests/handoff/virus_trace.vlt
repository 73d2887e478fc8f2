// ==============================================================
// virus_trace.vlt  Verilator trace scope of the virus window
// ==============================================================

`verilator_config

// Tracing the testbench's own variables stops Verilator 5.046 with an
// internal error, so only the design below the testbench is traced.
tracing_off -scope "virus_window_tb.bench" -levels 1
