// ----------------------------------------------------------------------------
// bwt_reset_tb.sv: four-state reset testbench of bwt_top
// ----------------------------------------------------------------------------

`timescale 1ns / 100fs

`ifndef CORE_RESET_CYCLES
`define CORE_RESET_CYCLES 16
`endif
`ifndef REG_RESET_CYCLES
`define REG_RESET_CYCLES 4
`endif

module bwt_reset_tb;

  localparam realtime CORE_PERIOD       = 0.8888;
  localparam realtime REG_PERIOD        = 10.0;
  localparam int      CORE_RESET_CYCLES = `CORE_RESET_CYCLES;
  localparam int      REG_RESET_CYCLES  = `REG_RESET_CYCLES;
  localparam int      IDLE_CYCLES       = 2000;
  localparam int      ACK_LIMIT         = 12;
  localparam int      ERROR_LIMIT       = 20;
  localparam bit [31:0] ID_VALUE        = 32'h4257_5434;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         core_clk;
  logic         reg_clk;
  logic         core_rst_n;
  logic         reg_rst_n;

  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;

  logic [15:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic [10:0]  m_axis_tuser;

  logic         reg_req;
  logic         reg_we;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  bwt_top dut (
    .core_clk      (core_clk),
    .reg_clk       (reg_clk),
    .core_rst_n    (core_rst_n),
    .reg_rst_n     (reg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // reg_clk starts at an odd offset so that its edges never meet core_clk's
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = !core_clk;
  end

  initial begin
    reg_clk = 1'b0;
    #3.3;
    forever #(REG_PERIOD / 2) reg_clk = !reg_clk;
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  string phase;
  int    error_count;
  int    check_count;

  function automatic void fail(string message);
    error_count++;
    $display("RESET ERROR %s at %t: %s", phase, $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("RESET-SIM FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Observed signals
  // ==========================================================================

  // Core-domain control outputs of the top
  wire [2:0] core_controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast};
  wire [0:0] reg_controls  = {reg_ack};

  // Data outputs, reported but not judged
  wire [26:0] core_data = {m_axis_tdata, m_axis_tuser};
  wire [31:0] read_data = reg_rdata;

  // Control outputs of the partitions at their ports
  wire [6:0] frame_controls = {
    dut.u_frame.period_done,
    dut.u_frame.dn_blk_valid,
    dut.u_frame.dn_ord_valid,
    dut.u_frame.dn_ord_done
  };

  wire [8:0] frame_stream_controls = {
    dut.u_frame.in_ready,
    dut.u_frame.out_valid,
    dut.u_frame.out_last,
    dut.u_frame.stat_seeded,
    dut.u_frame.stat_busy,
    dut.u_frame.stat_short_block,
    dut.u_frame.stat_long_block,
    dut.u_frame.stat_block_in,
    dut.u_frame.stat_block_out
  };

  wire [6:0] pass_controls [4];

  assign pass_controls[0] = {dut.u_pass0.period_done, dut.u_pass0.dn_blk_valid,
                             dut.u_pass0.dn_ord_valid, dut.u_pass0.dn_ord_done};
  assign pass_controls[1] = {dut.u_pass1.period_done, dut.u_pass1.dn_blk_valid,
                             dut.u_pass1.dn_ord_valid, dut.u_pass1.dn_ord_done};
  assign pass_controls[2] = {dut.u_pass2.period_done, dut.u_pass2.dn_blk_valid,
                             dut.u_pass2.dn_ord_valid, dut.u_pass2.dn_ord_done};
  assign pass_controls[3] = {dut.u_pass3.period_done, dut.u_pass3.dn_blk_valid,
                             dut.u_pass3.dn_ord_valid, dut.u_pass3.dn_ord_done};

  // Link qualifiers and data of the partitions, reported but not judged,
  // because they are read only with a valid bit
  wire [2:0] frame_qualifiers = {dut.u_frame.dn_blk_kind, dut.u_frame.dn_blk_present, dut.u_frame.dn_ord_seed};
  wire [2:0] pass_qualifiers [4];

  assign pass_qualifiers[0] = {dut.u_pass0.dn_blk_kind, dut.u_pass0.dn_blk_present, dut.u_pass0.dn_ord_seed};
  assign pass_qualifiers[1] = {dut.u_pass1.dn_blk_kind, dut.u_pass1.dn_blk_present, dut.u_pass1.dn_ord_seed};
  assign pass_qualifiers[2] = {dut.u_pass2.dn_blk_kind, dut.u_pass2.dn_blk_present, dut.u_pass2.dn_ord_seed};
  assign pass_qualifiers[3] = {dut.u_pass3.dn_blk_kind, dut.u_pass3.dn_blk_present, dut.u_pass3.dn_ord_seed};

  wire [249:0] frame_link_data = {dut.u_frame.dn_blk_addr, dut.u_frame.dn_blk_data, dut.u_frame.dn_ord_word,
                                  dut.u_frame.dn_ord_lane, dut.u_frame.dn_ord_data, dut.u_frame.out_data,
                                  dut.u_frame.out_index};

  // ==========================================================================
  // Known-value checks
  // ==========================================================================

  // Checking starts when the resets of a case are released and runs until the
  // end of the bench, at the falling edge of each domain's clock.
  bit     checking;
  longint core_samples;
  longint reg_samples;

  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown(core_controls)) begin
        fail($sformatf("top control unknown: s_axis_tready=%b m_axis_tvalid=%b m_axis_tlast=%b",
                       s_axis_tready, m_axis_tvalid, m_axis_tlast));
      end
      if ($isunknown(frame_controls) || $isunknown(frame_stream_controls)) begin
        fail($sformatf("u_frame control unknown: link %b stream %b", frame_controls, frame_stream_controls));
      end
      for (int pass = 0; pass < 4; pass++) begin
        if ($isunknown(pass_controls[pass])) begin
          fail($sformatf("u_pass%0d control unknown: %b", pass, pass_controls[pass]));
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      reg_samples++;
      if ($isunknown(reg_controls)) begin
        fail($sformatf("top control unknown: reg_ack=%b", reg_ack));
      end
    end
  end

  function automatic int unknown_bits(logic [255:0] value);
    int count = 0;
    for (int i = 0; i < 256; i++) begin
      if ($isunknown(value[i])) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void report_data();
    $display("RESET INFO %s: unknown bits m_axis_tdata/tuser %0d of 27, reg_rdata %0d of 32, frame link data %0d of 250, scan_out %b",
             phase, unknown_bits(256'(core_data)), unknown_bits(256'(read_data)), unknown_bits(256'(frame_link_data)),
             scan_out);
    $display("RESET INFO %s: blk_kind/blk_present/ord_seed frame %b pass0 %b pass1 %b pass2 %b pass3 %b",
             phase, frame_qualifiers, pass_qualifiers[0], pass_qualifiers[1], pass_qualifiers[2], pass_qualifiers[3]);
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Idle inputs, held from time 0 so that only the design's state is unknown
  initial begin
    core_rst_n    = 1'b1;
    reg_rst_n     = 1'b1;
    s_axis_tdata  = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    m_axis_tready = 1'b1;
    reg_req       = 1'b0;
    reg_we        = 1'b0;
    reg_addr      = '0;
    reg_wdata     = '0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Each reset falls between clock edges and stays low for exactly its
  // minimum time, which spans that many rising edges whatever the phase.
  task automatic pulse_core_reset();
    @(posedge core_clk);
    #(CORE_PERIOD * 0.37);
    core_rst_n = 1'b0;
    #(CORE_PERIOD * CORE_RESET_CYCLES);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset();
    @(posedge reg_clk);
    #(REG_PERIOD * 0.61);
    reg_rst_n = 1'b0;
    #(REG_PERIOD * REG_RESET_CYCLES);
    reg_rst_n = 1'b1;
  endtask

  // With at_once set the request is raised at the call, which must lie clear
  // of a reg_clk edge, else at the next falling edge.
  task automatic read_id(bit at_once);
    int cycles;
    if (!at_once) begin
      @(negedge reg_clk);
    end
    reg_req  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = 6'h00;
    @(posedge reg_clk);
    #1;
    reg_req = 1'b0;
    cycles = 1;
    while (reg_ack !== 1'b1 && cycles <= ACK_LIMIT) begin
      @(posedge reg_clk);
      #1;
      cycles++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack within %0d reg_clk cycles of a read of ID", ACK_LIMIT));
    end else if (reg_rdata !== ID_VALUE) begin
      fail($sformatf("ID read as %h with reg_ack, expected %h", reg_rdata, ID_VALUE));
    end else begin
      $display("RESET INFO %s: ID read %h, reg_ack after %0d reg_clk cycles", phase, reg_rdata, cycles);
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("RESET INFO core_rst_n low %0d core_clk cycles, reg_rst_n low %0d reg_clk cycles",
             CORE_RESET_CYCLES, REG_RESET_CYCLES);

`ifdef POWER_UP_REQUEST
    // One power-up state of the register port: a write of 0 to CONTROL in
    // flight. Only the RTL has these names.
    dut.u_reg_port.in_flight       = 1'b1;
    dut.u_reg_port.request_level   = 1'b1;
    dut.u_reg_port.request_write   = 1'b1;
    dut.u_reg_port.request_address = 6'h01;
    dut.u_reg_port.request_data    = 32'h0;
`endif

    // Unknown start
    phase = "unknown start";
    wait_core(20);
    if (!$isunknown({core_controls, reg_controls})) begin
      $display("RESET INFO %s: controls already known before any reset", phase);
    end

    // Both resets from the unknown state, overlapping or one after the other
`ifdef RESET_CORE_FIRST
    phase = "core then reg reset";
    pulse_core_reset();
    wait_core(8);
    pulse_reg_reset();
`else
    phase = "both resets";
    fork
      pulse_core_reset();
      pulse_reg_reset();
    join
`endif
    checking = 1'b1;
    wait_core(IDLE_CYCLES);
    report_data();
    if (dut.u_frame.stat_seeded !== 1'b1) begin
      fail("identity seed not complete after the idle time");
    end
    read_id(1'b0);
    if (s_axis_tready !== 1'b1) begin
      fail($sformatf("s_axis_tready=%b when idle after reset, expected 1", s_axis_tready));
    end

    // Core reset alone while idle
    phase = "core reset alone";
    pulse_core_reset();
    read_id(1'b0);
    wait_core(IDLE_CYCLES);
    report_data();
    if (s_axis_tready !== 1'b1) begin
      fail($sformatf("s_axis_tready=%b when idle after reset, expected 1", s_axis_tready));
    end

    // Register port reset alone while idle
    phase = "reg reset alone";
    pulse_reg_reset();
    read_id(1'b1);
    wait_core(IDLE_CYCLES);
    report_data();

    phase = "end";
    $display("RESET INFO %0d core_clk and %0d reg_clk samples checked", core_samples, reg_samples);
    if (error_count == 0 && core_samples > 0 && reg_samples > 0) begin
      $display("RESET-SIM PASS");
    end else begin
      $display("RESET-SIM FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
