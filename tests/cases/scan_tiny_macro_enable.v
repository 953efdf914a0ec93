// ----------------------------------------------------------------------------
// scan_tiny_macro_enable.v: scan_tiny with a chip enable not held off
// ----------------------------------------------------------------------------

module scan_tiny_part (core_clk, scan_en, test_mode, data_in, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input test_mode;
  input [1:0] data_in;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire core_clk;
  wire scan_en;
  wire test_mode;
  wire [1:0] data_in;
  wire [1:0] scan_in;
  wire [1:0] scan_out;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire q4;
  wire b1;
  wire i3;
  wire gated_clock;
  wire test_off;
  wire chip_enable;
  wire write_enable;
  wire low;
  wire [31:0] read_data;

  TAPCELL_ASAP7_75t_L tap_0 ();
  TIELOx1_ASAP7_75t_L tie_0 (.L(low));

  // chain 0: two flops and a buffer
  SDFHx1_ASAP7_75t_L f0 (.CLK(core_clk), .D(data_in[0]), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  BUFx2_ASAP7_75t_R buffer_0 (.A(q0), .Y(b1));
  SDFHx2_ASAP7_75t_L f1 (.CLK(core_clk), .D(q0), .SE(scan_en), .SI(b1), .QN(q1));
  assign scan_out[0] = q1;

  // chain 1: three flops, an inverter and a gated clock
  SDFHx1_ASAP7_75t_L f2 (.CLK(core_clk), .D(data_in[1]), .SE(scan_en), .SI(scan_in[1]), .QN(q2));
  INVx1_ASAP7_75t_SL inverter_0 (.A(q2), .Y(i3));
  SDFHx1_ASAP7_75t_R f3 (.CLK(core_clk), .D(q1), .SE(scan_en), .SI(i3), .QN(q3));
  ICGx1_ASAP7_75t_L gate_0 (.CLK(core_clk), .ENA(q2), .SE(scan_en), .GCLK(gated_clock));
  SDFHx3_ASAP7_75t_SL f4 (.CLK(gated_clock), .D(q3), .SE(scan_en), .SI(q3), .QN(q4));
  assign scan_out[1] = q4;

  // macro enables held off in test mode
  INVx1_ASAP7_75t_R inverter_1 (.A(test_mode), .Y(test_off));
  AND2x2_ASAP7_75t_R and_0 (.A(q0), .B(q2), .Y(chip_enable));
  AND2x2_ASAP7_75t_R and_1 (.A(q3), .B(test_off), .Y(write_enable));
  fakeram7_256x32 ram_0 (.clk(core_clk), .ce_in(chip_enable), .we_in(write_enable),
    .addr_in({q0, q1, q2, q3, q4, low, low, 1'b1}), .wd_in({16{q1, q4}}), .rd_out(read_data));
endmodule

module scan_tiny (core_clk, reg_clk, scan_en, test_mode, data_in, scan_in, scan_out);
  input core_clk;
  input reg_clk;
  input scan_en;
  input test_mode;
  input [3:0] data_in;
  input [2:0] scan_in;
  output [2:0] scan_out;
  wire core_clk;
  wire reg_clk;
  wire scan_en;
  wire test_mode;
  wire [3:0] data_in;
  wire [2:0] scan_in;
  wire [2:0] scan_out;
  wire [1:0] top_q;
  wire [1:0] part0_in;
  wire [1:0] part0_out;
  wire [1:0] part1_in;
  wire [1:0] part1_out;
  wire r0;
  wire r1;
  wire r1_buffered;

  // top flops ahead of the partitions
  SDFHx1_ASAP7_75t_L t0 (.CLK(core_clk), .D(data_in[0]), .SE(scan_en), .SI(scan_in[0]), .QN(top_q[0]));
  SDFHx1_ASAP7_75t_L t1 (.CLK(core_clk), .D(data_in[1]), .SE(scan_en), .SI(scan_in[1]), .QN(top_q[1]));
  assign part0_in = top_q;

  scan_tiny_part part0 (.core_clk(core_clk), .scan_en(scan_en), .test_mode(test_mode),
    .data_in(data_in[1:0]), .scan_in(part0_in), .scan_out(part0_out));
  DLLx1_ASAP7_75t_L lockup_0_0 (.CLK(core_clk), .D(part0_out[0]), .Q(part1_in[0]));
  DLLx1_ASAP7_75t_L lockup_0_1 (.CLK(core_clk), .D(part0_out[1]), .Q(part1_in[1]));

  scan_tiny_part part1 (.core_clk(core_clk), .scan_en(scan_en), .test_mode(test_mode),
    .data_in(data_in[3:2]), .scan_in({part1_in[1], part1_in[0]}), .scan_out(part1_out));
  DLLx1_ASAP7_75t_L lockup_1_0 (.CLK(core_clk), .D(part1_out[0]), .Q(scan_out[0]));
  DLLx1_ASAP7_75t_L lockup_1_1 (.CLK(core_clk), .D(part1_out[1]), .Q(scan_out[1]));

  // register clock chain
  SDFHx1_ASAP7_75t_L r_0 (.CLK(reg_clk), .D(data_in[2]), .SE(scan_en), .SI(scan_in[2]), .QN(r0));
  SDFHx1_ASAP7_75t_L r_1 (.CLK(reg_clk), .D(r0), .SE(scan_en), .SI(r0), .QN(r1));
  BUFx2_ASAP7_75t_L buffer_2 (.A(r1), .Y(r1_buffered));
  DLLx1_ASAP7_75t_L lockup_2 (.CLK(reg_clk), .D(r1_buffered), .Q(scan_out[2]));
endmodule
