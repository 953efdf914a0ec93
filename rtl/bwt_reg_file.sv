// ----------------------------------------------------------------------------
// bwt_reg_file.sv: core-side register file and handshake
// ----------------------------------------------------------------------------

module bwt_reg_file (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic        request_level,
  input  logic        request_write,
  input  logic [5:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge_level,
  output logic [31:0] response_data,
  input  logic        seeded,
  input  logic        busy,
  input  logic        short_block,
  input  logic        long_block,
  input  logic        block_in,
  input  logic        block_out,
  input  logic [31:0] period_length,
  output logic        ingest_enable
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [5:0] ADDRESS_ID          = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL     = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS      = 6'h02;
  localparam logic [5:0] ADDRESS_ERROR       = 6'h03;
  localparam logic [5:0] ADDRESS_SHORT_COUNT = 6'h04;
  localparam logic [5:0] ADDRESS_LONG_COUNT  = 6'h05;
  localparam logic [5:0] ADDRESS_BLOCKS_IN   = 6'h06;
  localparam logic [5:0] ADDRESS_BLOCKS_OUT  = 6'h07;
  localparam logic [5:0] ADDRESS_PERIOD      = 6'h08;
  localparam logic [5:0] ADDRESS_SCRATCH     = 6'h09;

  localparam logic [31:0] IDENTIFICATION = 32'h4257_5434;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  logic requested;
  logic port_running;
  logic execute;

  bwt_sync u_request_sync (
    .clock    (core_clk),
    .async_in (request_level),
    .sync_out (requested)
  );

  // The register port's raw reset is sampled here as well. While it is seen
  // low nothing is executed, because the request fields may still be those of
  // a request that the port has already dropped.
  bwt_reset_sync u_port_reset_sync (
    .clock       (core_clk),
    .raw_reset_n (reg_rst_n),
    .reset_n     (port_running)
  );

  assign execute = requested && !acknowledge_level && port_running && rst_n;

  always_ff @(posedge core_clk) begin
    if (!rst_n || !port_running) begin
      acknowledge_level <= 1'b0;
    end else if (execute) begin
      acknowledge_level <= 1'b1;
    end else if (!requested) begin
      acknowledge_level <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Writes
  // ---------------------------------------------------------------------------

  logic        write_control;
  logic        write_error;
  logic        write_scratch;
  logic [1:0]  error;
  logic [31:0] scratch;

  assign write_control = execute && request_write && request_address == ADDRESS_CONTROL;
  assign write_error = execute && request_write && request_address == ADDRESS_ERROR;
  assign write_scratch = execute && request_write && request_address == ADDRESS_SCRATCH;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ingest_enable <= 1'b1;
      scratch <= '0;
    end else begin
      if (write_control) begin
        ingest_enable <= request_data[0];
      end
      if (write_scratch) begin
        scratch <= request_data;
      end
    end
  end

  // An event in the cycle of a clearing write leaves its bit set
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error[0] <= short_block || (error[0] && !(write_error && request_data[0]));
      error[1] <= long_block || (error[1] && !(write_error && request_data[1]));
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [31:0] short_count;
  logic [31:0] long_count;
  logic [31:0] blocks_in;
  logic [31:0] blocks_out;
  logic        block_out_seen;

  // block_out comes from the m_axis handshake, late in the cycle, so it is
  // registered before it reaches the adder
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      block_out_seen <= 1'b0;
    end else begin
      block_out_seen <= block_out;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      short_count <= '0;
      long_count <= '0;
      blocks_in <= '0;
      blocks_out <= '0;
    end else begin
      if (short_block && !(&short_count)) begin
        short_count <= short_count + 32'd1;
      end
      if (long_block && !(&long_count)) begin
        long_count <= long_count + 32'd1;
      end
      if (block_in) begin
        blocks_in <= blocks_in + 32'd1;
      end
      if (block_out_seen) begin
        blocks_out <= blocks_out + 32'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reads
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (request_address)
      ADDRESS_ID:          read_value = IDENTIFICATION;
      ADDRESS_CONTROL:     read_value = {31'd0, ingest_enable};
      ADDRESS_STATUS:      read_value = {30'd0, busy, seeded};
      ADDRESS_ERROR:       read_value = {30'd0, error};
      ADDRESS_SHORT_COUNT: read_value = short_count;
      ADDRESS_LONG_COUNT:  read_value = long_count;
      ADDRESS_BLOCKS_IN:   read_value = blocks_in;
      ADDRESS_BLOCKS_OUT:  read_value = blocks_out;
      ADDRESS_PERIOD:      read_value = period_length;
      ADDRESS_SCRATCH:     read_value = scratch;
      default:             read_value = '0;
    endcase
  end

  // Held without reset, so that a read answered across a core reset keeps
  // its value. A write answers 0.
  always_ff @(posedge core_clk) begin
    if (execute) begin
      response_data <= request_write ? '0 : read_value;
    end
  end

endmodule
