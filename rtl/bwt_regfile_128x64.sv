// ----------------------------------------------------------------------------
// bwt_regfile_128x64.sv: order-buffer macro wrapper
// ----------------------------------------------------------------------------

module bwt_regfile_128x64 (
  input  logic        clock,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_pin;
  logic write_pin;

  assign read_pin = read_enable & ~test_mode;
  assign write_pin = write_enable & ~test_mode;

  fakeregfile_128x64 u_macro (
    .rclk      (clock),
    .ren_in    (read_pin),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clock),
    .wen_in    (write_pin),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // The macro leaves a read of the word being written undefined, and the
  // design never reads the group that it writes.
  a_no_collision: assert property (@(posedge clock)
    !(read_enable && write_enable && read_address == write_address));

  // each write carries a mask
  a_masked: assert property (@(posedge clock) !(write_enable && write_mask == 64'd0));

endmodule
