// ----------------------------------------------------------------------------
// bwt_station.sv: one-register pipeline station on a link
// ----------------------------------------------------------------------------

module bwt_station #(
  parameter int WIDTH = 1
) (
  input  logic             core_clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge core_clk) begin
    q <= d;
  end

endmodule
