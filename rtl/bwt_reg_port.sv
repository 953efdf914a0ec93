// ----------------------------------------------------------------------------
// bwt_reg_port.sv: register port request capture and handshake
// ----------------------------------------------------------------------------

module bwt_reg_port (
  input  logic        reg_clk,
  input  logic        reset_n,
  input  logic        core_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request_level,
  output logic        request_write,
  output logic [5:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_level,
  input  logic [31:0] response_data
);

  // ---------------------------------------------------------------------------
  // Crossing inputs
  // ---------------------------------------------------------------------------

  logic acknowledged;
  logic core_running;

  bwt_sync u_acknowledge_sync (
    .clock    (reg_clk),
    .async_in (acknowledge_level),
    .sync_out (acknowledged)
  );

  // The core's raw reset is sampled here as well, so that a request that the
  // core may have lost to its reset is raised again.
  bwt_reset_sync u_core_reset_sync (
    .clock       (reg_clk),
    .raw_reset_n (core_rst_n),
    .reset_n     (core_running)
  );

  // ---------------------------------------------------------------------------
  // Request capture
  // ---------------------------------------------------------------------------

  // A request passes two flops before the state machine, as the raw reset
  // passes its synchronizer. A request is then taken exactly when reg_rst_n
  // was high in its cycle, the first cycle after the reset included.
  logic taken;
  logic pending;
  logic in_flight;
  logic free;

  assign free = !in_flight && !taken && !pending;

  always_ff @(posedge reg_clk) begin
    taken <= reg_req && free;
    pending <= taken;
  end

  always_ff @(posedge reg_clk) begin
    if (reg_req && free) begin
      request_write <= reg_we;
      request_address <= reg_addr;
      request_data <= reg_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Four-phase handshake
  // ---------------------------------------------------------------------------

  // A request in flight is in its request phase while request_level is high
  // and in its release phase after that.
  logic complete;

  assign complete = in_flight && !request_level && core_running && !acknowledged;

  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      in_flight <= 1'b0;
      request_level <= 1'b0;
    end else if (pending) begin
      in_flight <= 1'b1;
      request_level <= 1'b1;
    end else if (in_flight && request_level) begin
      if (core_running && acknowledged) begin
        request_level <= 1'b0;
      end
    end else if (in_flight) begin
      if (!core_running) begin
        request_level <= 1'b1;
      end else if (!acknowledged) begin
        in_flight <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  // The response data was loaded before the acknowledge rose and holds until
  // the next request, so it is stable when the acknowledge is seen low.
  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= complete;
      reg_rdata <= complete ? response_data : '0;
    end
  end

endmodule
