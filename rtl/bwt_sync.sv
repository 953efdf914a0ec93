// ----------------------------------------------------------------------------
// bwt_sync.sv: two-flop level synchronizer
// ----------------------------------------------------------------------------

module bwt_sync (
  input  logic clock,
  input  logic async_in,
  output logic sync_out
);

  logic first_stage;

  always_ff @(posedge clock) begin
    first_stage <= async_in;
    sync_out <= first_stage;
  end

endmodule
