// ----------------------------------------------------------------------------
// bwt_reset_sync.sv: raw reset sampled into one clock domain
// ----------------------------------------------------------------------------

module bwt_reset_sync (
  input  logic clock,
  input  logic raw_reset_n,
  output logic reset_n
);

  // Scan flops have no asynchronous reset, so the raw reset is sampled like
  // any other asynchronous level and asserts two cycles after it falls.
  logic first_stage;

  always_ff @(posedge clock) begin
    first_stage <= raw_reset_n;
    reset_n <= first_stage;
  end

endmodule
