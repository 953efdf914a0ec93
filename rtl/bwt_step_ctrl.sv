// ----------------------------------------------------------------------------
// bwt_step_ctrl.sv: lockstep done record, step pulse, period length
// ----------------------------------------------------------------------------

module bwt_step_ctrl #(
  parameter int PARTITIONS = 5
) (
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic [PARTITIONS-1:0] period_done,
  output logic                  period_step,
  output logic [31:0]           period_length
);

  // ---------------------------------------------------------------------------
  // Done record
  // ---------------------------------------------------------------------------

  logic [PARTITIONS-1:0] recorded;
  logic                  all_done;

  assign all_done = rst_n && &(recorded | period_done);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      recorded <= '0;
    end else begin
      recorded <= all_done ? '0 : recorded | period_done;
    end
  end

  // The step leaves without a register of its own, because the control
  // stations register it on the way to every partition and each cycle here
  // adds to the block period.
  assign period_step = all_done;

  // ---------------------------------------------------------------------------
  // Period length
  // ---------------------------------------------------------------------------

  // The first step closes the initialization after reset, not a block period,
  // so the length is recorded from the second step on.
  logic        started;
  logic [31:0] elapsed;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      elapsed <= '0;
      period_length <= '0;
    end else if (all_done) begin
      started <= 1'b1;
      elapsed <= 32'd1;
      if (started) begin
        period_length <= elapsed;
      end
    end else if (!(&elapsed)) begin
      elapsed <= elapsed + 32'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // A second done of one partition within a period would be counted toward
  // the next step
  a_one_done: assert property (@(posedge core_clk) disable iff (!rst_n) (period_done & recorded) == '0);

endmodule
