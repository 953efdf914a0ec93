// ----------------------------------------------------------------------------
// bwt_lockup.sv: scan lockup latch at a partition boundary
// ----------------------------------------------------------------------------

module bwt_lockup (
  input  logic clock,
  input  logic d,
  output logic q
);

  // Open while the clock is low, so the next segment's first flop sees the
  // shifted bit half a cycle late and hold across the boundary is safe.
  DLLx1_ASAP7_75t_L u_latch (
    .Q   (q),
    .D   (d),
    .CLK (clock)
  );

endmodule
