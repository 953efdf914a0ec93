// ----------------------------------------------------------------------------
// bwt_tb.sv: self-checking testbench of bwt_top
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module bwt_tb;

  import bwt_ref_pkg::*;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam bit [5:0]  ADDR_ID          = 6'h00;
  localparam bit [5:0]  ADDR_CONTROL     = 6'h01;
  localparam bit [5:0]  ADDR_STATUS      = 6'h02;
  localparam bit [5:0]  ADDR_ERROR       = 6'h03;
  localparam bit [5:0]  ADDR_SHORT_COUNT = 6'h04;
  localparam bit [5:0]  ADDR_LONG_COUNT  = 6'h05;
  localparam bit [5:0]  ADDR_BLOCKS_IN   = 6'h06;
  localparam bit [5:0]  ADDR_BLOCKS_OUT  = 6'h07;
  localparam bit [5:0]  ADDR_PERIOD      = 6'h08;
  localparam bit [5:0]  ADDR_SCRATCH     = 6'h09;

  localparam bit [31:0] ID_VALUE         = 32'h4257_5434;
  localparam bit [31:0] STATUS_READY     = 32'h0000_0001;
  localparam bit [31:0] STATUS_BUSY      = 32'h0000_0002;
  localparam bit [31:0] ALL_BITS         = 32'hFFFF_FFFF;

  localparam int        CORE_RESET_MIN   = 16;
  localparam int        REG_RESET_MIN    = 4;
  localparam int        ACK_MIN          = 6;
  localparam int        ACK_MAX          = 12;
  localparam int        ERROR_LIMIT      = 8;
  localparam int        INGEST_DEPTH     = 24;

  // An idle period ends 8 cycles after the frame's absent start word of cycle 600
  localparam bit [31:0] IDLE_PERIOD      = 32'd608;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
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

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         core_high_ns;
  real         core_low_ns;
  real         reg_phase_ns;
  longint      watchdog_cycles;
  int          error_count;
  bwt_random   random;
  bwt_random   drive_random;
  bwt_random   sink_random;
  bwt_random   field_random;

  longint      core_cycle;
  longint      reg_cycle;
  realtime     core_edge_time;
  realtime     reg_edge_time;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  function automatic void fail(string message);
    error_count++;
    $display("BENCH ERROR test=%s cycle=%0d: %s", test_name, core_cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL test=%s: stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  function automatic void figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_edge_time = $realtime;
  end

  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
    reg_edge_time = $realtime;
  end

  always @(posedge core_clk) begin
    if (core_cycle >= watchdog_cycles) begin
      $display("BENCH ERROR test=%s cycle=%0d: watchdog, the run did not finish within %0d cycles",
               test_name, core_cycle, watchdog_cycles);
      $display("BENCH FAIL test=%s: watchdog", test_name);
      $finish;
    end
  end

  // Time offset into the current cycle, clear of both edges of that clock
  function automatic real core_offset();
    return period_ns * (0.2 + 0.6 * real'(random.below(1000)) / 1000.0);
  endfunction

  function automatic real reg_offset();
    return 10.0 * (0.2 + 0.6 * real'(random.below(1000)) / 1000.0);
  endfunction

  // --------------------------------------------------------------------------
  // Reset observation
  // --------------------------------------------------------------------------

  // Bit 0 holds the sample of the previous edge. Ports must be quiet from the
  // third edge after the first low sample until the third edge after release.
  logic [2:0] core_reset_history;
  logic [2:0] reg_reset_history;
  logic       core_reset_seen;
  logic       reg_reset_seen;

  always @(posedge core_clk)
    core_reset_history <= {core_reset_history[1:0], core_rst_n};

  always @(posedge reg_clk)
    reg_reset_history <= {reg_reset_history[1:0], reg_rst_n};

  wire core_reset_acting = !core_reset_history[2];
  wire core_reset_recent = !core_rst_n || !(&core_reset_history);
  wire core_reset_flush  = !core_reset_history[1] && core_reset_history[2];
  wire reg_reset_acting  = !reg_reset_history[2];
  wire reg_reset_recent  = !reg_rst_n || !(&reg_reset_history[1:0]);

  // --------------------------------------------------------------------------
  // Ingest framing model
  // --------------------------------------------------------------------------

  // A block closes at tlast or at beat 127. An early tlast leaves zero padding,
  // and after a late one the beats up to and including tlast are dropped.
  bwt_block frame_block;
  int       frame_beat;
  bit       frame_dropping;
  int       frame_blocks;
  int       frame_short;
  int       frame_long;

  function automatic void frame_clear();
    frame_block    = null;
    frame_beat     = 0;
    frame_dropping = 1'b0;
    frame_blocks   = 0;
    frame_short    = 0;
    frame_long     = 0;
  endfunction

  function automatic bwt_block frame_beat_in(bit [127:0] data, bit last, string name);
    bwt_block closed;
    closed = null;
    if (frame_dropping) begin
      if (last)
        frame_dropping = 1'b0;
      return null;
    end
    if (frame_block == null) begin
      frame_block = new(name);
      frame_beat  = 0;
    end
    frame_block.set_beat(frame_beat, data);
    if (last || frame_beat == BLOCK_BEATS - 1) begin
      if (last && frame_beat < BLOCK_BEATS - 1)
        frame_short++;
      if (!last) begin
        frame_long++;
        frame_dropping = 1'b1;
      end
      closed = frame_block;
      closed.number = frame_blocks;
      closed.transform();
      frame_blocks++;
      frame_block = null;
    end else begin
      frame_beat++;
    end
    return closed;
  endfunction

  // --------------------------------------------------------------------------
  // Ingest driver
  // --------------------------------------------------------------------------
  bit [128:0] drive_beats [$];
  bwt_block   drive_closes [$];
  int         drive_gap;
  int         drive_gap_mode;
  int         ingest_beats;
  longint     last_ingest_cycle;
  bit         ingest_blocked;
  bwt_block   expected [$];
  int         blocks_sent;

  localparam int GAP_NONE   = 0;
  localparam int GAP_PACED  = 1;
  localparam int GAP_RANDOM = 2;

  function automatic int next_gap();
    int draw;
    case (drive_gap_mode)
      GAP_PACED:
        return 9;
      GAP_RANDOM: begin
        draw = drive_random.below(100);
        if (draw < 55)
          return 0;
        if (draw < 90)
          return drive_random.between(1, 12);
        return drive_random.between(20, 200);
      end
      default:
        return 0;
    endcase
  endfunction

  function automatic bwt_block queue_beat(bit [127:0] data, bit last, string name);
    bwt_block closed;
    closed = frame_beat_in(data, last, name);
    drive_beats.push_back({last, data});
    drive_closes.push_back(closed);
    return closed;
  endfunction

  function automatic void queue_block(bwt_block block);
    for (int beat = 0; beat < BLOCK_BEATS; beat++)
      void'(queue_beat(block.in_beat(beat), beat == BLOCK_BEATS - 1, block.name));
  endfunction

  // tlast on beat `last_beat`, zero padding after it
  function automatic void queue_block_early(bwt_block block, int last_beat);
    for (int beat = 0; beat <= last_beat; beat++)
      void'(queue_beat(block.in_beat(beat), beat == last_beat, {block.name, "_early"}));
  endfunction

  // No tlast on beat 127; `dropped` more beats follow, the last with tlast
  function automatic void queue_block_late(bwt_block block, int dropped);
    for (int beat = 0; beat < BLOCK_BEATS; beat++)
      void'(queue_beat(block.in_beat(beat), 1'b0, {block.name, "_late"}));
    for (int beat = 0; beat < dropped; beat++)
      void'(queue_beat({drive_random.next(), drive_random.next(), drive_random.next(), drive_random.next()},
                       beat == dropped - 1, "dropped"));
  endfunction

  always @(posedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (drive_beats.size() == 0) begin
        fail("s_axis beat accepted with nothing offered");
      end else begin
        if (drive_closes[0] != null) begin
          expected.push_back(drive_closes[0]);
          blocks_sent++;
        end
        void'(drive_beats.pop_front());
        void'(drive_closes.pop_front());
        ingest_beats++;
        last_ingest_cycle = core_cycle;
        drive_gap = next_gap();
      end
      if (ingest_blocked)
        fail("s_axis beat accepted while CONTROL.ingest_enable is 0 (interface 2.1)");
    end

    // A reset ends the host's stream, and the framing starts again at beat 0
    if (core_reset_flush) begin
      drive_beats.delete();
      drive_closes.delete();
      frame_clear();
      drive_gap = 0;
      s_axis_tvalid <= 1'b0;
    end else if (!(s_axis_tvalid && !s_axis_tready)) begin
      if (drive_gap > 0 || drive_beats.size() == 0) begin
        if (drive_gap > 0)
          drive_gap--;
        s_axis_tvalid <= 1'b0;
        s_axis_tdata  <= {field_random.next(), field_random.next(), field_random.next(), field_random.next()};
        s_axis_tlast  <= field_random.next_byte() > 8'd127;
      end else begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata  <= drive_beats[0][127:0];
        s_axis_tlast  <= drive_beats[0][128];
      end
    end
  end

  always @(posedge core_clk)
    if (ingest_blocked && s_axis_tready && !core_reset_recent)
      fail("s_axis_tready high while CONTROL.ingest_enable is 0 (interface 2.1)");

  // --------------------------------------------------------------------------
  // Output sink and scoreboard
  // --------------------------------------------------------------------------
  int        sink_percent;
  int        sink_stall;
  bit        monitor_enable;
  int        out_beat;
  int        out_wrong;
  int        blocks_received;
  longint    output_first_cycles [$];
  longint    output_end_cycles [$];
  string     output_names [$];
  bit        sink_holding;
  bit [27:0] sink_held;

  always @(posedge core_clk) begin
    if (sink_stall > 0) begin
      sink_stall--;
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= sink_random.below(100) < sink_percent;
    end
  end

  function automatic void check_output_beat();
    bwt_block block;
    bit       data_wrong;
    bit       last_wrong;
    bit       index_wrong;
    if (expected.size() == 0) begin
      fail($sformatf("output beat %h with no block outstanding (%0d sent, %0d received; interface 3 gives 1024 beats a block sent)",
                     m_axis_tdata, blocks_sent, blocks_received));
      return;
    end
    block = expected[0];
    if (out_beat == 0) begin
      output_first_cycles.push_back(core_cycle);
      out_wrong = 0;
    end
    data_wrong  = m_axis_tdata !== block.out_beat(out_beat);
    last_wrong  = m_axis_tlast !== (out_beat == OUT_BEATS - 1);
    index_wrong = m_axis_tuser !== 11'(block.index);

    // The first wrong beat of a block is reported, the rest are counted
    if (out_wrong == 0) begin
      if (data_wrong)
        fail($sformatf("block %0d (%s) beat %0d: m_axis_tdata %h, expected {L[%0d], L[%0d]} = %h (interface 3)",
                       block.number, block.name, out_beat, m_axis_tdata, 2 * out_beat + 1, 2 * out_beat,
                       block.out_beat(out_beat)));
      if (last_wrong)
        fail($sformatf("block %0d (%s) beat %0d: m_axis_tlast %b, interface 3 sets it on beat 1023 only",
                       block.number, block.name, out_beat, m_axis_tlast));
      if (index_wrong)
        fail($sformatf("block %0d (%s) beat %0d: m_axis_tuser %0d, primary index is %0d (interface 3)",
                       block.number, block.name, out_beat, m_axis_tuser, block.index));
    end
    if (data_wrong || last_wrong || index_wrong)
      out_wrong++;
    out_beat++;
    if (out_beat == OUT_BEATS) begin
      if (out_wrong > 1)
        fail($sformatf("block %0d (%s): %0d of 1024 beats wrong", block.number, block.name, out_wrong));
      void'(expected.pop_front());
      out_beat = 0;
      blocks_received++;
      output_end_cycles.push_back(core_cycle);
      output_names.push_back(block.name);
    end
  endfunction

  always @(posedge core_clk) begin
    if (core_reset_acting) begin
      if (s_axis_tready)
        fail("s_axis_tready high from 3 cycles after core_rst_n falls until 3 cycles after it rises (interface 5.2)");
      if (m_axis_tvalid)
        fail("m_axis_tvalid high while the core is in reset (interface 5.2: the output stops at once)");
      expected.delete();
      out_beat = 0;
      sink_holding = 1'b0;
      core_reset_seen = 1'b1;
    end else if (monitor_enable && core_reset_seen) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid}))
        fail("unknown value on s_axis_tready or m_axis_tvalid after reset");
      if (m_axis_tvalid && $isunknown({m_axis_tlast, m_axis_tuser, m_axis_tdata}))
        fail("unknown value on m_axis_tlast, m_axis_tuser or m_axis_tdata with m_axis_tvalid");
      if (sink_holding && !core_reset_recent) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid fell before the beat was accepted (AXI4-Stream)");
        else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} != sink_held)
          fail("m_axis beat changed before it was accepted (AXI4-Stream)");
      end
      if (m_axis_tvalid && m_axis_tready)
        check_output_beat();
      sink_holding = m_axis_tvalid && !m_axis_tready;
      sink_held    = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    end else begin
      sink_holding = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------
  bit     reg_outstanding;
  bit     reg_outstanding_write;
  bit     reg_dropped;
  longint reg_request_cycle;
  longint reg_request_core_cycle;
  longint reg_ack_core_cycle;
  bit     reg_check_latency;
  int     reg_ack_limit;
  int     reg_latency_min;
  int     reg_latency_max;
  int     reg_requests;

  // One acknowledge for each request taken, none while the port is in reset
  // and none for a request made while another is outstanding
  always @(posedge reg_clk) begin
    if (reg_reset_acting)
      reg_reset_seen = 1'b1;
    if (reg_reset_acting && reg_ack)
      fail("reg_ack while the register port is in reset (interface 5.3)");
    // A netlist's register-port flops sit on scan chain 8, so test mode moves
    // reg_ack, and the port is judged again after the resets that end it.
    if (reg_ack === 1'b1 && reg_reset_seen && monitor_enable) begin
      if (reg_outstanding) begin
        reg_outstanding = 1'b0;
        if (reg_outstanding_write && reg_rdata !== 32'h0)
          fail($sformatf("reg_rdata %h with the acknowledge of a write, interface 4.1 gives 0", reg_rdata));
      end else if (reg_dropped && reg_reset_recent) begin
        reg_dropped = 1'b0;
      end else begin
        fail("reg_ack with no request outstanding (interface 4.1)");
      end
      if ($isunknown(reg_rdata))
        fail("unknown value on reg_rdata with reg_ack");
    end
    if (reg_reset_seen && !reg_reset_acting && $isunknown(reg_ack))
      fail("unknown value on reg_ack after reset");
    if (!reg_rst_n) begin
      reg_dropped     = reg_dropped || reg_outstanding;
      reg_outstanding = 1'b0;
    end else if (reg_req === 1'b1 && !reg_outstanding) begin
      reg_outstanding       = 1'b1;
      reg_outstanding_write = reg_we;
    end
    if (!reg_reset_recent)
      reg_dropped = 1'b0;
  end

  // The port's inputs change 1 ns after the reg_clk edge. Driven on the edge
  // itself, they were never captured by the netlist that Yosys writes of the
  // top, although the RTL took them.
  task automatic reg_request(bit write, bit [5:0] address, bit [31:0] data);
    @(posedge reg_clk);
    reg_req   <= #1 1'b1;
    reg_we    <= #1 write;
    reg_addr  <= #1 address;
    reg_wdata <= #1 data;
    @(posedge reg_clk);
    reg_request_cycle      = reg_cycle;
    reg_request_core_cycle = core_cycle;
    reg_req   <= #1 1'b0;
    reg_we    <= #1 field_random.next_byte() > 8'd127;
    reg_addr  <= #1 6'(field_random.next());
    reg_wdata <= #1 field_random.next();
  endtask

  task automatic reg_wait_ack(string what, output bit [31:0] data, output bit acked);
    int latency;
    latency = 0;
    acked   = 1'b0;
    data    = 32'h0;
    while (!acked && latency < reg_ack_limit) begin
      @(posedge reg_clk);
      latency++;
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        data  = reg_rdata;
        reg_ack_core_cycle = core_cycle;
      end
    end
    if (acked && reg_check_latency) begin
      reg_latency_min = (reg_latency_min < latency) ? reg_latency_min : latency;
      reg_latency_max = (reg_latency_max > latency) ? reg_latency_max : latency;
      reg_requests++;
    end
    if (!acked)
      fail($sformatf("%s: no reg_ack within %0d reg_clk cycles (interface 4.1)", what, reg_ack_limit));
    else if (reg_check_latency && (latency < ACK_MIN || latency > ACK_MAX))
      fail($sformatf("%s: reg_ack %0d reg_clk cycles after reg_req, interface 4.1 gives %0d to %0d",
                     what, latency, ACK_MIN, ACK_MAX));
  endtask

  task automatic reg_access(bit write, bit [5:0] address, bit [31:0] data, output bit [31:0] read_data);
    bit acked;
    reg_request(write, address, data);
    reg_wait_ack($sformatf("%s 0x%02h", write ? string'("write") : string'("read"), address), read_data, acked);
  endtask

  task automatic reg_write(bit [5:0] address, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(bit [5:0] address, output bit [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(bit [5:0] address, bit [31:0] value, bit [31:0] mask = ALL_BITS, string where = "");
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register 0x%02h read %h, expected %h under mask %h%s (interface 4.2)",
                     address, data, value, mask, where));
  endtask

  // Reads until the value under mask matches, for at most `limit` core cycles
  task automatic reg_poll(bit [5:0] address, bit [31:0] value, bit [31:0] mask, longint limit, string what);
    bit [31:0] data;
    longint    start;
    start = core_cycle;
    data  = ~value;
    while ((data & mask) !== (value & mask) && core_cycle - start < limit)
      reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%02h still %h after %0d cycles, expected %h under mask %h",
                     what, address, data, limit, value, mask));
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  longint core_release_cycle;

  task automatic power_up(int core_cycles, int reg_cycles);
    fork
      begin
        repeat (core_cycles)
          @(posedge core_clk);
        #(core_offset());
        core_rst_n = 1'b1;
      end
      begin
        repeat (reg_cycles)
          @(posedge reg_clk);
        #(reg_offset());
        reg_rst_n = 1'b1;
      end
    join
    $asserton;
  endtask

  // Low for exactly `cycles` rising edges, asserted and released mid-cycle
  task automatic core_reset(int cycles);
    real offset;
    offset = core_offset();
    @(posedge core_clk);
    #(offset);
    core_rst_n = 1'b0;
    repeat (cycles)
      @(posedge core_clk);
    #(offset);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
  endtask

  // Held low for at least `cycles` core_clk edges and released `phase` ns
  // after a reg_clk edge, clear of any core_clk edge
  task automatic core_reset_until(int cycles, real phase);
    @(posedge core_clk);
    #(core_offset());
    core_rst_n = 1'b0;
    repeat (cycles)
      @(posedge core_clk);
    @(posedge reg_clk);
    #(phase);
    while ($realtime - core_edge_time < 0.1 || $realtime - core_edge_time > period_ns - 0.1)
      #0.05;
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
  endtask

  task automatic reg_reset_now(int cycles);
    real offset;
    offset = reg_offset();
    #(offset);
    reg_rst_n = 1'b0;
    repeat (cycles)
      @(posedge reg_clk);
    #(offset);
    reg_rst_n = 1'b1;
  endtask

  task automatic reg_reset(int cycles);
    @(posedge reg_clk);
    reg_reset_now(cycles);
  endtask

  // Both asserted at one instant at least 0.15 ns from any rising edge
  task automatic both_resets(int core_cycles, int reg_cycles);
    real core_into;
    real reg_into;
    bit  clear;
    clear = 1'b0;
    while (!clear) begin
      @(posedge core_clk);
      core_into = core_offset();
      reg_into  = $realtime - reg_edge_time + core_into;
      while (reg_into >= 10.0)
        reg_into = reg_into - 10.0;
      clear = reg_into > 0.15 && reg_into < 9.85;
    end
    #(core_into);
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    fork
      begin
        repeat (core_cycles)
          @(posedge core_clk);
        #(core_into);
        core_rst_n = 1'b1;
        core_release_cycle = core_cycle;
      end
      begin
        repeat (reg_cycles)
          @(posedge reg_clk);
        #(reg_into);
        reg_rst_n = 1'b1;
      end
    join
  endtask

  // --------------------------------------------------------------------------
  // Waiting and measuring
  // --------------------------------------------------------------------------
  task automatic wait_cycles(int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  task automatic wait_blocks(int count);
    while (blocks_received < count)
      @(posedge core_clk);
  endtask

  task automatic wait_ingest_done();
    while (drive_beats.size() != 0)
      @(posedge core_clk);
  endtask

  task automatic expect_silence(int cycles);
    int previous;
    previous = blocks_received;
    repeat (cycles) begin
      @(posedge core_clk);
      if (m_axis_tvalid === 1'b1 && !core_reset_acting) begin
        fail($sformatf("m_axis_tvalid high %0d blocks after the last block sent (interface 3: 1024 beats a block)",
                       previous));
        return;
      end
    end
  endtask

  function automatic longint interval(int j);
    return output_end_cycles[j] - output_end_cycles[j - 1];
  endfunction

  // In lockstep the frame ingests block b in period b and gathers it in period
  // b + 5, so the interval that ends with output block j is the period in which
  // pass k sorts block j + 3 - k. With n blocks sent back to back the pipeline
  // is full for j = 1 to n - 5.
  function automatic longint full_interval_mean(int blocks);
    longint total;
    longint count;
    total = 0;
    count = 0;
    for (int j = 1; j <= blocks - 5 && j < output_end_cycles.size(); j++) begin
      total += interval(j);
      count++;
    end
    if (count == 0) begin
      fail("no interval with a full pipeline was measured");
      return 0;
    end
    return (total + count / 2) / count;
  endfunction

  function automatic string block_name(int number);
    return (number < output_names.size()) ? output_names[number] : string'("absent");
  endfunction

  task automatic print_intervals();
    for (int j = 1; j < output_end_cycles.size(); j++)
      $display("output block %0d ended %0d cycles after block %0d; passes 0 to 3 sorted %s, %s, %s, %s in that period",
               j, interval(j), j - 1, block_name(j + 3), block_name(j + 2), block_name(j + 1), block_name(j));
  endtask

  // PERIOD reads taken while blocks stream; each is checked against the
  // output intervals once the run is over
  bit     period_reader_on;
  bit     period_reader_done;
  longint period_read_start [$];
  longint period_read_end [$];
  longint period_read_value [$];

  task automatic period_reader();
    bit [31:0] value;
    period_reader_done = 1'b0;
    while (period_reader_on) begin
      longint start;
      start = core_cycle;
      reg_read(ADDR_PERIOD, value);
      period_read_start.push_back(start);
      period_read_end.push_back(core_cycle);
      period_read_value.push_back(longint'(value));
      wait_cycles(random.between(50, 400));
    end
    period_reader_done = 1'b1;
  endtask

  // Output block k ends a fixed number of cycles after the step that started
  // its gather, so a read clear of the ends of blocks k and k + 1 returns the
  // period that the interval k + 1 measures, or the one before it if a pass
  // ended that period late.
  task automatic check_period_reads();
    int checked;
    checked = 0;
    for (int r = 0; r < period_read_value.size(); r++) begin
      for (int k = 1; k + 1 < output_end_cycles.size(); k++) begin
        if (period_read_start[r] > output_end_cycles[k] + 100 && period_read_end[r] < output_end_cycles[k + 1] - 100) begin
          checked++;
          if (period_read_value[r] != interval(k + 1) && period_read_value[r] != interval(k))
            fail($sformatf("PERIOD read %0d between output blocks %0d and %0d, the periods there were %0d and %0d cycles (interface 4.2)",
                           period_read_value[r], k, k + 1, interval(k), interval(k + 1)));
        end
      end
    end
    $display("PERIOD reads checked against the output intervals: %0d", checked);
    if (checked < 2)
      fail("fewer than two PERIOD reads fell clear of the output block ends");
  endtask

  task automatic stop_period_reader();
    period_reader_on = 1'b0;
    while (!period_reader_done)
      @(posedge core_clk);
  endtask

  // Until the seed is complete only the ingest buffer takes beats, so a
  // source that offers beats at once sees at most its depth accepted.
  task automatic seed_ingest(int base, longint limit, string what);
    bit [31:0] status;
    int        accepted;
    int        most;
    longint    start;
    start  = core_cycle;
    status = 32'h0;
    most   = 0;
    while (!status[0] && core_cycle - start < limit) begin
      accepted = ingest_beats - base;
      reg_read(ADDR_STATUS, status);
      if (!status[0])
        most = accepted;
      if (!status[0] && accepted > INGEST_DEPTH) begin
        fail($sformatf("%s: %0d beats accepted before the seed was complete, the ingest buffer holds %0d (interface 2.1, 5.2)",
                       what, accepted, INGEST_DEPTH));
        return;
      end
    end
    if (!status[0])
      fail($sformatf("%s: STATUS.ready still 0 after %0d cycles", what, limit));
    $display("%s: %0d beats accepted while STATUS.ready read 0", what, most);
  endtask

  task automatic expect_counts(int blocks_in, int blocks_out, int short_count, int long_count);
    reg_expect(ADDR_BLOCKS_IN,   blocks_in);
    reg_expect(ADDR_BLOCKS_OUT,  blocks_out);
    reg_expect(ADDR_SHORT_COUNT, short_count);
    reg_expect(ADDR_LONG_COUNT,  long_count);
  endtask

  // --------------------------------------------------------------------------
  // Case files of the Python model
  // --------------------------------------------------------------------------
  localparam int CASE_BEATS  = 512;
  localparam int CASE_BLOCKS = 4;

  bit [127:0] case_beats   [CASE_BEATS];
  bit [1:0]   case_lasts   [CASE_BEATS];
  bit [15:0]  case_outputs [CASE_BLOCKS * OUT_BEATS];
  bit [11:0]  case_indexes [CASE_BLOCKS];
  bit [31:0]  case_counts  [3];

  // Queues a case stream and checks the bench's reference against the
  // model's expected output for every block the stream closes
  function automatic void queue_case(string name);
    string    base;
    int       beats;
    int       blocks;
    int       differing;
    int       short_before;
    int       long_before;
    bwt_block closed;
    base = {"tests/cases/", name};
    foreach (case_lasts[i])
      case_lasts[i] = 2'h3;
    foreach (case_indexes[i])
      case_indexes[i] = 12'hFFF;
    foreach (case_counts[i])
      case_counts[i] = 32'hFFFF_FFFF;
    $readmemh({base, ".in.hex"}, case_beats);
    $readmemh({base, ".last.hex"}, case_lasts);
    $readmemh({base, ".out.hex"}, case_outputs);
    $readmemh({base, ".index.hex"}, case_indexes);
    $readmemh({base, ".counts.hex"}, case_counts);
    beats = 0;
    while (beats < CASE_BEATS && case_lasts[beats] != 2'h3)
      beats++;
    if (beats == 0 || case_counts[0] == 32'hFFFF_FFFF) begin
      fail($sformatf("case %s: files missing or empty", base));
      return;
    end
    blocks       = 0;
    differing    = 0;
    short_before = frame_short;
    long_before  = frame_long;
    for (int beat = 0; beat < beats; beat++) begin
      closed = queue_beat(case_beats[beat], case_lasts[beat][0], name);
      if (closed != null) begin
        int wrong;
        wrong = 0;
        for (int m = 0; m < OUT_BEATS; m++)
          if (closed.out_beat(m) != case_outputs[blocks * OUT_BEATS + m])
            wrong++;
        if (wrong != 0 || closed.index != int'(case_indexes[blocks])) begin
          differing++;
          fail($sformatf("case %s block %0d: bench reference and model differ in %0d beats, index %0d against %0d",
                         name, blocks, wrong, closed.index, case_indexes[blocks]));
        end
        blocks++;
      end
    end
    if (blocks != int'(case_counts[0]) || frame_short - short_before != int'(case_counts[1])
        || frame_long - long_before != int'(case_counts[2]))
      fail($sformatf("case %s: bench framing gives %0d blocks, %0d short, %0d long; the model gives %0d, %0d, %0d",
                     name, blocks, frame_short - short_before, frame_long - long_before,
                     case_counts[0], case_counts[1], case_counts[2]));
    if (differing == 0)
      $display("case %s: %0d beats, %0d blocks, bench reference agrees with the model", name, beats, blocks);
  endfunction

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  task automatic finish_run();
    repeat (4)
      @(posedge core_clk);
    if (reg_requests > 0)
      $display("register requests %0d, reg_ack %0d to %0d reg_clk cycles after reg_req",
               reg_requests, reg_latency_min, reg_latency_max);
    if (error_count == 0) begin
      $display("test=%s seed=%0d finished at cycle %0d", test_name, seed, core_cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s: %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // workload: mixed blocks back to back
  // --------------------------------------------------------------------------
  task automatic run_workload();
    localparam int BLOCKS = 15;
    longint slowest;
    watchdog_cycles = 34000;
    power_up(32, 6);

    // Three blocks of each kind, the kinds in turn
    queue_case("text");
    queue_case("records");
    queue_case("counters");
    queue_case("ramp");
    queue_case("random");
    queue_block(text_block(random));
    queue_block(record_block(random));
    queue_block(counter_block(16'(random.next())));
    queue_case("gradient");
    queue_block(random_block(random));
    queue_block(text_block(random));
    queue_block(record_block(random));
    queue_block(counter_block(16'(random.next())));
    queue_block(ramp_block(random.next_byte(), 3));
    queue_block(random_block(random));
    seed_ingest(0, 2000, "identity seed with blocks offered");
    period_reader_on = 1'b1;
    fork
      period_reader();
    join_none
    wait_blocks(BLOCKS);
    stop_period_reader();
    print_intervals();
    slowest = 0;
    for (int j = 1; j <= BLOCKS - 5; j++)
      if (interval(j) > slowest)
        slowest = interval(j);
    figure("block_cycles", full_interval_mean(BLOCKS));
    figure("block_cycles_max", slowest);
    check_period_reads();
    expect_counts(BLOCKS, BLOCKS, 0, 0);
    reg_expect(ADDR_ERROR, 0);
  endtask

  // --------------------------------------------------------------------------
  // paced: one ingest beat every 10 cycles
  // --------------------------------------------------------------------------
  task automatic run_paced();
    localparam int BLOCKS = 10;
    watchdog_cycles = 24000;
    drive_gap_mode = GAP_PACED;
    power_up(32, 6);
    queue_block(text_block(random));
    queue_block(random_block(random));
    queue_case("records");
    queue_block(ramp_block(random.next_byte(), 2));
    queue_block(record_block(random));
    queue_case("counters");
    queue_block(text_block(random));
    queue_block(random_block(random));

    // Every byte value leads a beat, each followed by idle cycles, because a
    // count that moves while ingest idles shows only there.
    queue_block(beat_lead_block(random, 8'h00));
    queue_block(beat_lead_block(random, 8'h80));
    period_reader_on = 1'b1;
    fork
      period_reader();
    join_none
    wait_blocks(BLOCKS);
    stop_period_reader();
    print_intervals();
    figure("paced_block_cycles", full_interval_mean(BLOCKS));
    check_period_reads();
    expect_counts(BLOCKS, BLOCKS, 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // adversarial: the stall cases of the bucket and scatter units
  // --------------------------------------------------------------------------
  task automatic run_adversarial();
    localparam int BLOCKS = 12;
    longint longest;
    watchdog_cycles = 30000;
    power_up(32, 6);
    queue_block(equal_block(8'h00));
    queue_block(byte_cycle_block(random.next_byte()));
    queue_block(two_byte_block(8'h30, 8'h31));
    queue_block(counter_block(16'(random.next())));
    queue_block(ramp_block(random.next_byte(), 3));
    queue_block(record16_block(random));
    queue_case("equal");
    queue_case("byte_cycle");
    queue_case("alternating");
    queue_case("counters");
    queue_case("ramp");
    queue_case("record16");
    wait_blocks(BLOCKS);
    print_intervals();
    longest = 0;
    for (int j = 1; j < BLOCKS; j++)
      if (interval(j) > longest)
        longest = interval(j);

    // A block is sorted in the four periods that end with outputs b - 3 to b
    for (int b = 4; b < BLOCKS; b++) begin
      longint cycles;
      cycles = 0;
      for (int j = b - 3; j <= b; j++)
        if (interval(j) > cycles)
          cycles = interval(j);
      $display("adversarial block %0d (%s): %0d cycles, the longest of the periods in which it was sorted",
               b, output_names[b], cycles);
      if (b >= BLOCKS - 6)
        figure({"adversarial_cycles_", output_names[b]}, cycles);
    end
    figure("adversarial_max_cycles", longest);
    expect_counts(BLOCKS, BLOCKS, 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // flow: ingest gaps and output backpressure
  // --------------------------------------------------------------------------
  task automatic run_flow();
    localparam int BLOCKS = 4;
    watchdog_cycles = 36000;
    drive_gap_mode = GAP_RANDOM;
    sink_percent   = 60;
    power_up(32, 6);
    queue_block(text_block(random));
    queue_block(random_block(random));
    wait_ingest_done();

    // An idle host for more than a period puts an absent block between
    wait_cycles(1600);
    queue_case("records");
    queue_block(ramp_block(random.next_byte(), 1));

    // One long stall of the sink in the middle of a block
    while (!(blocks_received == 1 && out_beat >= 300))
      @(posedge core_clk);
    sink_stall = 3000;
    wait_blocks(BLOCKS);
    expect_counts(BLOCKS, BLOCKS, 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // tlast: early and late tlast
  // --------------------------------------------------------------------------
  task automatic run_tlast();
    localparam int BLOCKS = 6;
    watchdog_cycles = 26000;
    power_up(32, 6);

    // Model case with tlast on beat 40, none on beat 127, then a normal block
    queue_case("tlast_errors");
    reg_poll(ADDR_BLOCKS_IN, 3, ALL_BITS, 8000, "three blocks closed");
    reg_expect(ADDR_SHORT_COUNT, 1);
    reg_expect(ADDR_LONG_COUNT, 1);
    reg_expect(ADDR_ERROR, 3);

    // Write one clears
    reg_write(ADDR_ERROR, 32'h0000_0001);
    reg_expect(ADDR_ERROR, 32'h0000_0002, ALL_BITS, " after clearing short_block");
    reg_write(ADDR_ERROR, 32'hFFFF_FFFC);
    reg_expect(ADDR_ERROR, 32'h0000_0002, ALL_BITS, " after writing 0 to both bits");
    reg_write(ADDR_ERROR, 32'h0000_0002);
    reg_expect(ADDR_ERROR, 32'h0000_0000, ALL_BITS, " after clearing long_block");

    // tlast on beat 0, then a late tlast one beat after beat 127
    queue_block_early(counter_block(16'(random.next())), 0);
    reg_poll(ADDR_BLOCKS_IN, 4, ALL_BITS, 4000, "a one-beat block closed");
    reg_expect(ADDR_ERROR, 1);
    reg_expect(ADDR_SHORT_COUNT, 2);
    queue_block_late(random_block(random), 1);
    queue_block(text_block(random));
    reg_poll(ADDR_BLOCKS_IN, 6, ALL_BITS, 5000, "all blocks closed");
    reg_expect(ADDR_ERROR, 3);
    reg_expect(ADDR_SHORT_COUNT, 2);
    reg_expect(ADDR_LONG_COUNT, 2);
    wait_blocks(BLOCKS);
    reg_write(ADDR_ERROR, 32'h0000_0003);
    reg_expect(ADDR_ERROR, 0);
    expect_counts(BLOCKS, BLOCKS, 2, 2);
  endtask

  // --------------------------------------------------------------------------
  // single: one block after reset, then the end of a stream
  // --------------------------------------------------------------------------
  task automatic run_single();
    longint sent;
    watchdog_cycles = 26000;
    power_up(32, 6);
    reg_poll(ADDR_STATUS, STATUS_READY, STATUS_READY, 2000, "identity seed");
    reg_expect(ADDR_STATUS, STATUS_READY, ALL_BITS, " with nothing sent");
    queue_block(text_block(random));
    wait_ingest_done();
    sent = last_ingest_cycle;
    wait_cycles(300);
    reg_expect(ADDR_STATUS, STATUS_READY | STATUS_BUSY, ALL_BITS, " with one block in flight");
    wait_blocks(1);
    $display("single block: first output beat %0d cycles after the last ingest beat",
             output_first_cycles[0] - sent);
    reg_poll(ADDR_STATUS, STATUS_READY, ALL_BITS, 3000, "busy clear after the last block");
    expect_counts(1, 1, 0, 0);

    // A short stream that stops
    queue_block(random_block(random));
    queue_case("records");
    wait_blocks(3);
    expect_silence(2600);
    expect_counts(3, 3, 0, 0);
    reg_expect(ADDR_STATUS, STATUS_READY);

    // Idle period
    reg_expect(ADDR_PERIOD, IDLE_PERIOD, ALL_BITS, " on an idle engine");
  endtask

  // --------------------------------------------------------------------------
  // core_reset: core reset alone in mid-traffic
  // --------------------------------------------------------------------------
  task automatic run_core_reset();
    longint    reset_at;
    longint    release_cycle;
    int        lead;
    int        base;
    bit [31:0] data;
    bit        acked;
    watchdog_cycles = 30000;
    power_up(32, 6);
    reg_write(ADDR_SCRATCH, 32'h1357_9BDF);
    reg_write(ADDR_ERROR, 32'h0000_0003);
    for (int b = 0; b < 9; b++)
      queue_block((b % 2 == 0) ? text_block(random) : random_block(random));
    reset_at = 2500 + longint'(random.below(7500));
    wait_cycles(int'(reset_at - core_cycle));
    $display("core reset at cycle %0d, %0d blocks sent, %0d received, output beat %0d",
             core_cycle, blocks_sent, blocks_received, out_beat);
    core_reset(CORE_RESET_MIN);
    base = blocks_received;

    // First reg_clk cycle after the release
    reg_expect(ADDR_STATUS, 32'h0, ALL_BITS, " in the first cycle after core reset");
    reg_expect(ADDR_SCRATCH, 32'h0);
    reg_expect(ADDR_CONTROL, 32'h1);
    expect_counts(0, 0, 0, 0);
    reg_poll(ADDR_STATUS, STATUS_READY, STATUS_READY, 1500, "identity seed after core reset");

    // A write taken just before a second reset, or made during it, is
    // executed after it. A block is offered while the core is in reset.
    lead = random.between(-10, 12);
    $display("second core reset %0d cycles %s a SCRATCH write", lead < 0 ? -lead : lead,
             lead < 0 ? string'("before") : string'("after"));
    reg_check_latency = 1'b0;
    fork
      begin
        if (lead < 0) begin
          while (core_rst_n)
            @(posedge core_clk);
          wait_cycles(-lead);
        end
        reg_request(1'b1, ADDR_SCRATCH, 32'hC0DE_0001);
        reg_wait_ack("write during core reset", data, acked);
      end
      begin
        if (lead >= 0) begin
          while (!reg_outstanding)
            @(posedge core_clk);
          wait_cycles(lead);
        end
        core_reset(CORE_RESET_MIN);
        release_cycle = core_release_cycle;
      end
      begin
        while (core_rst_n)
          @(posedge core_clk);
        wait_cycles(4);
        queue_block(record_block(random));
      end
    join
    reg_check_latency = 1'b1;
    if (acked && reg_ack_core_cycle <= release_cycle)
      fail("reg_ack of a request held over a core reset came before the reset ended (interface 5.2)");
    reg_expect(ADDR_SCRATCH, 32'hC0DE_0001, ALL_BITS, " written across a core reset");
    queue_block(counter_block(16'(random.next())));
    wait_blocks(base + 2);
    expect_counts(2, 2, 0, 0);

    // A core reset in each reg_clk cycle of a write's transfer. Whether the
    // write is executed again after the reset depends on where the reset
    // falls, so SCRATCH holds the value or its reset value.
    reg_check_latency = 1'b0;
    for (int k = 0; k < 10; k++) begin
      bit [31:0] value;
      value = 32'hC0DE_0100 | 32'(k);
      fork
        begin
          reg_request(1'b1, ADDR_SCRATCH, value);
          reg_wait_ack($sformatf("write with a core reset %0d reg_clk cycles after it was taken", k),
                       data, acked);
        end
        begin
          while (!reg_outstanding)
            @(posedge reg_clk);
          repeat (k)
            @(posedge reg_clk);
          core_reset(CORE_RESET_MIN);
        end
      join
      reg_read(ADDR_SCRATCH, data);
      if (data !== value && data !== 32'h0)
        fail($sformatf("SCRATCH %h after a core reset %0d reg_clk cycles into a write of %h (interface 5.2)",
                       data, k, value));
    end

    // Requests taken while the core is held in reset wait for it and are
    // executed on the reset values, whatever the phase of the release
    reg_write(ADDR_SCRATCH, 32'h2468_ACE0);
    for (int k = 0; k < 4; k++) begin
      bit        write;
      bit [31:0] value;
      write = k % 2 == 1;
      value = 32'h2468_AC00 | 32'(k);
      fork
        core_reset_until(8 * CORE_RESET_MIN, 0.6 + 2.5 * real'(k));
        begin
          while (core_rst_n)
            @(posedge core_clk);
          repeat (3)
            @(posedge reg_clk);
          reg_request(write, ADDR_SCRATCH, value);
          reg_wait_ack($sformatf("%s made while the core is in reset",
                                 write ? string'("write") : string'("read")), data, acked);
        end
      join
      if (acked && reg_ack_core_cycle <= core_release_cycle)
        fail("reg_ack of a request made during a core reset came before the reset ended (interface 5.2)");
      if (acked && !write && data !== 32'h0)
        fail($sformatf("SCRATCH read %h during a core reset, executed after it on the reset value 0 (interface 5.2)",
                       data));
      if (write)
        reg_expect(ADDR_SCRATCH, value, ALL_BITS, " written during a core reset");
    end
    reg_check_latency = 1'b1;
    reg_expect(ADDR_CONTROL, 32'h1);
    expect_counts(0, 0, 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // reg_reset: register port reset in every cycle of a transfer
  // --------------------------------------------------------------------------
  task automatic run_reg_reset();
    bit [31:0] known;
    bit [31:0] data;
    bit        acked;
    watchdog_cycles = 24000;
    power_up(32, 6);
    queue_block(text_block(random));
    queue_block(record_block(random));
    queue_block(random_block(random));
    reg_write(ADDR_SCRATCH, 32'h5CA7_0000);
    known = 32'h5CA7_0000;

    for (int pass = 0; pass < 2; pass++) begin
      bit write;
      write = pass == 0;
      for (int k = 0; k < 16; k++) begin
        bit [31:0] value;
        string     kind;
        value = 32'h5CA7_0100 | (32'(write) << 12) | 32'(k);
        kind  = write ? string'("write") : string'("read");
        reg_request(write, write ? ADDR_SCRATCH : ADDR_ID, value);
        repeat (k)
          @(posedge reg_clk);
        fork
          reg_reset_now(REG_RESET_MIN);
          begin
            while (reg_rst_n)
              #0.1;
            @(posedge reg_clk);
            reg_req   <= #1 1'b1;
            reg_we    <= #1 1'b1;
            reg_addr  <= #1 ADDR_SCRATCH;
            reg_wdata <= #1 32'hDEAD_0000 | k;
            @(posedge reg_clk);
            reg_req   <= #1 1'b0;
          end
        join

        // First reg_clk cycle after the release
        reg_request(1'b0, ADDR_SCRATCH, 32'h0);
        reg_wait_ack($sformatf("read after a register port reset %0d cycles into a %s", k, kind),
                     data, acked);
        if (acked && data !== known && !(write && data === value))
          fail($sformatf("SCRATCH %h after a reset %0d cycles into a %s, expected %h%s (interface 5.3)",
                         data, k, kind, known, write ? $sformatf(" or %h", value) : string'("")));
        if (acked)
          known = data;
      end
    end
    reg_expect(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_ID, ID_VALUE);
    wait_blocks(3);
    expect_counts(3, 3, 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // resets: both together, then both in turn
  // --------------------------------------------------------------------------
  task automatic run_resets();
    longint reset_at;
    int     lag;
    int     base;
    watchdog_cycles = 30000;
    power_up(CORE_RESET_MIN, REG_RESET_MIN);
    reg_expect(ADDR_STATUS, 32'h0, ALL_BITS, " in the first cycle after both resets");
    reg_write(ADDR_SCRATCH, 32'h5EED_0001);
    for (int b = 0; b < 4; b++)
      queue_block(random_block(random));

    // Together at their minimum lengths
    reset_at = 1500 + longint'(random.below(3500));
    wait_cycles(int'(reset_at - core_cycle));
    $display("both resets at cycle %0d", core_cycle);
    both_resets(CORE_RESET_MIN, REG_RESET_MIN);
    reg_expect(ADDR_STATUS, 32'h0, STATUS_READY, " in the first cycle after both resets");
    reg_expect(ADDR_SCRATCH, 32'h0);
    reg_expect(ADDR_CONTROL, 32'h1);
    reg_write(ADDR_SCRATCH, 32'h5EED_0002);
    queue_block(text_block(random));
    queue_block(record_block(random));
    while (output_first_cycles.size() == 0)
      @(posedge core_clk);

    // In turn, either order, in the middle of the first output block
    wait_cycles(random.below(900));
    lag = random.between(-40, 40);
    $display("core reset at cycle %0d, register port reset %0d cycles %s", core_cycle, lag < 0 ? -lag : lag,
             lag < 0 ? string'("before") : string'("after"));
    fork
      begin
        if (lag < 0)
          wait_cycles(-lag);
        core_reset(CORE_RESET_MIN);
      end
      begin
        if (lag > 0)
          wait_cycles(lag);
        reg_reset(REG_RESET_MIN);
      end
    join
    base = blocks_received;
    reg_expect(ADDR_SCRATCH, 32'h0, ALL_BITS, " after both resets in turn");
    reg_expect(ADDR_STATUS, 32'h0, STATUS_READY);
    queue_block(counter_block(16'(random.next())));
    wait_blocks(base + 1);
    expect_counts(1, 1, 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // registers: every register and the request rules
  // --------------------------------------------------------------------------
  task automatic run_registers();
    bit [31:0] patterns [6] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA,
                                32'h5555_5555, 32'h0123_4567, 32'hFEDC_BA98};
    bit [5:0]  aliases [9]  = '{6'h11, 6'h13, 6'h19, 6'h21, 6'h23, 6'h29, 6'h31, 6'h33, 6'h39};
    bit [5:0]  read_only [7] = '{ADDR_ID, ADDR_STATUS, ADDR_SHORT_COUNT, ADDR_LONG_COUNT,
                                 ADDR_BLOCKS_IN, ADDR_BLOCKS_OUT, ADDR_PERIOD};
    bit [31:0] previous;
    bit [31:0] current;
    bit [31:0] data;
    bit        acked;
    watchdog_cycles = 26000;
    power_up(32, 6);

    // Reset values, STATUS first while the seed runs
    reg_expect(ADDR_STATUS, 32'h0, ALL_BITS, " in the first cycle after reset");
    reg_expect(ADDR_PERIOD, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_ERROR, 32'h0);
    reg_expect(ADDR_SCRATCH, 32'h0);
    expect_counts(0, 0, 0, 0);

    // ingest_enable holds the stream off
    reg_write(ADDR_CONTROL, 32'h0);
    reg_expect(ADDR_CONTROL, 32'h0);
    ingest_blocked = 1'b1;
    queue_block(text_block(random));
    queue_block_early(record_block(random), random.between(1, 126));
    queue_block_late(random_block(random), random.between(1, 6));
    queue_case("counters");
    reg_poll(ADDR_STATUS, STATUS_READY, ALL_BITS, 1500, "seed complete with ingest disabled");
    wait_cycles(200);
    ingest_blocked = 1'b0;
    reg_write(ADDR_CONTROL, ALL_BITS);
    reg_expect(ADDR_CONTROL, 32'h1);

    // SCRATCH
    foreach (patterns[i]) begin
      reg_write(ADDR_SCRATCH, patterns[i]);
      reg_expect(ADDR_SCRATCH, patterns[i]);
    end

    // A request made while another is outstanding is dropped
    reg_request(1'b1, ADDR_SCRATCH, 32'h600D_600D);
    @(posedge reg_clk);
    reg_req   <= #1 1'b1;
    reg_we    <= #1 1'b1;
    reg_addr  <= #1 ADDR_SCRATCH;
    reg_wdata <= #1 32'hBAD0_BAD0;
    @(posedge reg_clk);
    reg_req   <= #1 1'b0;
    reg_check_latency = 1'b0;
    reg_wait_ack("write with a second request behind it", data, acked);
    reg_check_latency = 1'b1;
    repeat (20)
      @(posedge reg_clk);
    reg_expect(ADDR_SCRATCH, 32'h600D_600D, ALL_BITS, " after a dropped request");

    // Unused addresses read 0 and take no write
    reg_poll(ADDR_BLOCKS_IN, 3, ALL_BITS, 6000, "three blocks closed");
    reg_expect(ADDR_ERROR, 32'h3);
    for (int address = 'h0A; address <= 'h3F; address++)
      if (address < 'h1A || (address >= 'h20 && address < 'h2A) || address == 'h30 || address == 'h3F)
        reg_expect(6'(address), 32'h0);
    foreach (aliases[i])
      reg_write(aliases[i], 32'hFFFF_FFFE);
    reg_expect(ADDR_CONTROL, 32'h1, ALL_BITS, " after writes to unused addresses");
    reg_expect(ADDR_ERROR, 32'h3, ALL_BITS, " after writes to unused addresses");
    reg_expect(ADDR_SCRATCH, 32'h600D_600D, ALL_BITS, " after writes to unused addresses");

    // Read-only registers ignore writes
    foreach (read_only[i]) begin
      reg_read(read_only[i], previous);
      reg_write(read_only[i], 32'h7FFF_FFFF);
      reg_read(read_only[i], current);
      case (read_only[i])
        ADDR_ID:
          if (current !== ID_VALUE)
            fail($sformatf("ID %h after a write", current));
        ADDR_STATUS:
          if (current[31:2] !== 30'h0)
            fail($sformatf("STATUS %h after a write, bits 31:2 are reserved", current));
        ADDR_SHORT_COUNT, ADDR_LONG_COUNT:
          if (current !== previous)
            fail($sformatf("register 0x%02h changed from %h to %h by a write", read_only[i], previous, current));
        ADDR_PERIOD:
          if (current == 32'h7FFF_FFFF || current == 32'h0 || current > 32'd100000)
            fail($sformatf("PERIOD %h after a write", current));
        default:
          if (current < previous || current > previous + 2)
            fail($sformatf("register 0x%02h went from %h to %h across a write", read_only[i], previous, current));
      endcase
    end

    // ERROR is write-one-to-clear
    reg_write(ADDR_ERROR, 32'h0);
    reg_expect(ADDR_ERROR, 32'h3, ALL_BITS, " after writing 0");
    reg_write(ADDR_ERROR, 32'h1);
    reg_expect(ADDR_ERROR, 32'h2, ALL_BITS, " after writing 1");
    reg_write(ADDR_ERROR, 32'hFFFF_FFFC);
    reg_expect(ADDR_ERROR, 32'h2, ALL_BITS, " after writing FFFFFFFC");
    reg_write(ADDR_ERROR, 32'h2);
    reg_expect(ADDR_ERROR, 32'h0, ALL_BITS, " after writing 2");

    wait_blocks(4);
    reg_poll(ADDR_STATUS, STATUS_READY, ALL_BITS, 3000, "busy clear after the last block");
    expect_counts(4, 4, 1, 1);
    reg_expect(ADDR_SCRATCH, 32'h600D_600D);
  endtask

  // --------------------------------------------------------------------------
  // test_mode: scan controls toggled, then a core reset
  // --------------------------------------------------------------------------
  task automatic run_test_mode();
    watchdog_cycles = 18000;
    power_up(32, 6);
    queue_block(text_block(random));
    wait_cycles(1500);

    // Outputs are not judged in test mode, and the reset that ends it clears them.
    // A netlist really shifts its chains there, so the design's assertions
    // are held off until that reset too.
    monitor_enable = 1'b0;
    $assertoff;
    @(posedge core_clk);
    test_mode <= 1'b1;
    repeat (600) begin
      @(posedge core_clk);
      scan_en <= random.below(4) == 0;
      scan_in <= 9'(random.next());
    end
    @(posedge core_clk);
    scan_en   <= 1'b0;
    test_mode <= 1'b0;
    scan_in   <= 9'h0;
    wait_cycles(20);

    // Shift also moves the reg_clk chain, so the port is reset as well
    reg_reset(REG_RESET_MIN);
    core_reset(CORE_RESET_MIN);
    $asserton;
    monitor_enable = 1'b1;
    reg_expect(ADDR_STATUS, 32'h0, STATUS_READY, " in the first cycle after core reset");
    reg_poll(ADDR_STATUS, STATUS_READY, STATUS_READY, 1500, "identity seed after test mode");
    queue_case("text");
    wait_blocks(1);
    expect_counts(1, 1, 0, 0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    // A netlist run starts every flop and memory word at an arbitrary value,
    // so the design's assertions are armed only once the power-up reset has
    // been held and released.
    $assertoff;
    core_clk       = 1'b0;
    reg_clk        = 1'b0;
    core_rst_n     = 1'b0;
    reg_rst_n      = 1'b0;
    s_axis_tdata   = 128'h0;
    s_axis_tvalid  = 1'b0;
    s_axis_tlast   = 1'b0;
    m_axis_tready  = 1'b0;
    reg_req        = 1'b0;
    reg_we         = 1'b0;
    reg_addr       = 6'h0;
    reg_wdata      = 32'h0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = 9'h0;

    core_cycle         = 0;
    reg_cycle          = 0;
    core_edge_time     = 0;
    reg_edge_time      = 0;
    error_count        = 0;
    watchdog_cycles    = 1000;
    core_reset_history = 3'b111;
    reg_reset_history  = 3'b111;
    core_reset_seen    = 1'b0;
    reg_reset_seen     = 1'b0;
    drive_gap          = 0;
    drive_gap_mode     = GAP_NONE;
    ingest_beats       = 0;
    last_ingest_cycle  = 0;
    ingest_blocked     = 1'b0;
    blocks_sent        = 0;
    sink_percent       = 100;
    sink_stall         = 0;
    monitor_enable     = 1'b1;
    out_beat           = 0;
    out_wrong          = 0;
    blocks_received    = 0;
    sink_holding       = 1'b0;
    sink_held          = 28'h0;
    reg_outstanding    = 1'b0;
    reg_outstanding_write = 1'b0;
    reg_dropped        = 1'b0;
    reg_request_cycle  = 0;
    reg_request_core_cycle = 0;
    reg_ack_core_cycle = 0;
    reg_check_latency  = 1'b1;
    reg_ack_limit      = 40;
    reg_latency_min    = 1000;
    reg_latency_max    = 0;
    reg_requests       = 0;
    core_release_cycle = 0;
    period_reader_on   = 1'b0;
    period_reader_done = 1'b1;
    frame_clear();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    random       = new(seed);
    drive_random = new(seed + 101);
    sink_random  = new(seed + 202);
    field_random = new(seed + 303);

    // On the 1 ps grid the high phase is rounded down and the low phase takes the rest
    core_high_ns = real'($rtoi(period_ns * 500.0)) / 1000.0;
    core_low_ns  = period_ns - core_high_ns;
    reg_phase_ns = real'(random.below(10000)) / 1000.0;
    $display("test=%s seed=%0d core_clk %0.4f ns, reg_clk 10 ns starting at %0.3f ns",
             test_name, seed, period_ns, reg_phase_ns);

    fork
      forever begin
        #(core_low_ns) core_clk = 1'b1;
        #(core_high_ns) core_clk = 1'b0;
      end
      begin
        #(reg_phase_ns);
        forever begin
          #5.0 reg_clk = 1'b1;
          #5.0 reg_clk = 1'b0;
        end
      end
    join_none

    case (test_name)
      "workload":    run_workload();
      "paced":       run_paced();
      "adversarial": run_adversarial();
      "flow":        run_flow();
      "tlast":       run_tlast();
      "single":      run_single();
      "core_reset":  run_core_reset();
      "reg_reset":   run_reg_reset();
      "resets":      run_resets();
      "registers":   run_registers();
      "test_mode":   run_test_mode();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
