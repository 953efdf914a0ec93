// ----------------------------------------------------------------------------
// bwt_ram_256x32.sv: bucket-start macro wrapper
// ----------------------------------------------------------------------------

module bwt_ram_256x32 (
  input  logic        clock,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic chip_enable;
  logic write_pin;

  assign chip_enable = (read_enable | write_enable) & ~test_mode;
  assign write_pin = write_enable & ~test_mode;

  fakeram7_256x32 u_macro (
    .clk     (clock),
    .ce_in   (chip_enable),
    .we_in   (write_pin),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // single port
  a_one_access: assert property (@(posedge clock) !(read_enable && write_enable));

endmodule
