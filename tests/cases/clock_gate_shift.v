// ----------------------------------------------------------------------------
// clock_gate_shift.v: one clock gate and the flop behind it
// ----------------------------------------------------------------------------

module clock_gate_shift (
  input  wire clock,
  input  wire enable,
  input  wire scan_en,
  input  wire data,
  output wire result
);

  wire gated_clock;

  ICGx1_ASAP7_75t_L u_icg (
    .GCLK (gated_clock),
    .ENA  (enable),
    .SE   (scan_en),
    .CLK  (clock)
  );

  DFFHQNx1_ASAP7_75t_L u_flop (
    .QN  (result),
    .D   (data),
    .CLK (gated_clock)
  );

endmodule
