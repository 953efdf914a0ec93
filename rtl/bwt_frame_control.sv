// ----------------------------------------------------------------------------
// bwt_frame_control.sv: frame period, halves, present bits, index
// ----------------------------------------------------------------------------

module bwt_frame_control (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        period_step,
  output logic        period_done,
  output logic        current_half,
  output logic        current_present,
  output logic        window_over,
  output logic        open_enable,
  output logic        starts_enable,
  output logic        empty_request,
  input  logic        seeded,
  input  logic        ord_done_sent,
  input  logic        starts_sent,
  input  logic        gather_complete,
  input  logic        store_idle,
  input  logic        up_done,
  input  logic        up_start_last,
  input  logic        up_start_present,
  input  logic        index_valid,
  input  logic [10:0] index_value,
  output logic [10:0] current_index,
  input  logic        block_open,
  input  logic        block_in,
  input  logic        block_out,
  output logic        stat_busy
);

  // ===========================================================================
  // Period cycle count
  // ===========================================================================

  // The step cycle is cycle 0, and the count stops at 1023
  logic       in_period;
  logic [9:0] period_cycle;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_period <= 1'b0;
      period_cycle <= '0;
    end else if (period_step) begin
      in_period <= 1'b1;
      period_cycle <= 10'd1;
    end else if (period_cycle != 10'd1023) begin
      period_cycle <= period_cycle + 10'd1;
    end
  end

  assign window_over = period_cycle >= 10'd200;
  assign starts_enable = period_cycle >= 10'd600;
  assign open_enable = in_period && seeded;

  // ===========================================================================
  // Upstream events of the period
  // ===========================================================================

  logic up_done_seen;
  logic up_start_seen;
  logic next_present;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      up_done_seen <= 1'b0;
      up_start_seen <= 1'b0;
    end else if (period_step) begin
      up_done_seen <= 1'b0;
      up_start_seen <= 1'b0;
    end else begin
      up_done_seen <= up_done_seen || up_done;
      up_start_seen <= up_start_seen || up_start_last;
    end
  end

  // ===========================================================================
  // Halves and present bits
  // ===========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      current_half <= 1'b0;
      current_present <= 1'b0;
      next_present <= 1'b0;
    end else if (period_step) begin
      current_half <= !current_half;
      current_present <= next_present;
      next_present <= 1'b0;
    end else if (up_start_last) begin
      next_present <= up_start_present;
    end
  end

  // ===========================================================================
  // Primary index, one register per group
  // ===========================================================================

  logic [10:0] index_group [2];

  always_ff @(posedge core_clk) begin
    if (index_valid) begin
      index_group[!current_half] <= index_value;
    end
  end

  assign current_index = index_group[current_half];

  // ===========================================================================
  // Period done
  // ===========================================================================

  // Flags of the last period still stand in the step cycle, so nothing is
  // decided in that cycle.
  logic init_sent;
  logic done_issued;
  logic duties_over;

  assign duties_over = in_period && !period_step && !done_issued && seeded && ord_done_sent && window_over && up_done_seen && up_start_seen && gather_complete && store_idle;
  assign empty_request = duties_over;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      init_sent <= 1'b0;
      done_issued <= 1'b0;
      period_done <= 1'b0;
    end else begin
      init_sent <= 1'b1;
      period_done <= !init_sent || (duties_over && starts_sent);
      if (period_step) begin
        done_issued <= 1'b0;
      end else if (duties_over && starts_sent) begin
        done_issued <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Busy
  // ===========================================================================

  // Blocks closed at ingest and not yet emitted, wherever they are in the chain
  logic [2:0] outstanding;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (block_in && !block_out) begin
      outstanding <= outstanding + 3'd1;
    end else if (block_out && !block_in) begin
      outstanding <= outstanding - 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stat_busy <= 1'b0;
    end else begin
      stat_busy <= block_open || outstanding != 3'd0;
    end
  end

endmodule
