// ----------------------------------------------------------------------------
// asap7_cells.sv: models of the kit cells the RTL instantiates
// ----------------------------------------------------------------------------

// Used by the project's own simulations only; signoff models kit cells itself.

module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

module DLLx1_ASAP7_75t_L (
  output logic Q,
  input  logic D,
  input  logic CLK
);

  always_latch begin
    if (!CLK) Q = D;
  end

endmodule
