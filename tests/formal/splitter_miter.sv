// ==============================================================
// splitter_miter.sv  stripe splitter against its mutant 6
// ==============================================================

module miter (
  input clock, input reset_n, input flush, input segment_valid,
  input [5:0] segment_column, input [6:0] segment_row_low, input [6:0] segment_row_high);
  wire r0, r1, v0, v1, i0, i1;
  wire [9:0] a0, a1;
  wire [7:0] w0, w1;
  stripe_splitter u_original (.clock(clock), .reset_n(reset_n), .flush(flush), .segment_valid(segment_valid),
    .segment_ready(r0), .segment_column(segment_column), .segment_row_low(segment_row_low),
    .segment_row_high(segment_row_high), .stripe_valid(v0), .stripe_address(a0), .stripe_rows(w0), .idle(i0));
  stripe_splitter_mutant u_mutant (.clock(clock), .reset_n(reset_n), .flush(flush), .segment_valid(segment_valid),
    .segment_ready(r1), .segment_column(segment_column), .segment_row_low(segment_row_low),
    .segment_row_high(segment_row_high), .stripe_valid(v1), .stripe_address(a1), .stripe_rows(w1), .idle(i1));
  reg started = 1'b0;
  always @(posedge clock) started <= 1'b1;
  always @* if (!started) assume (!reset_n);
  always @* if (started) begin
    assert (r0 == r1);
    assert (v0 == v1);
    assert (i0 == i1);
    assert (!v0 || a0 == a1);
    assert (!v0 || w0 == w1);
  end
endmodule
