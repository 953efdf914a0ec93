// ----------------------------------------------------------------------------
// bwt_bucket_unit.sv: histogram and bucket-pointer flop file
// ----------------------------------------------------------------------------

module bwt_bucket_unit (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [1:0]  in_valid,
  input  logic [7:0]  in_digit0,
  input  logic [7:0]  in_digit1,
  input  logic        write_enable,
  input  logic        hold,

  output logic [1:0]  slot_valid,
  output logic [11:0] slot_addr0,
  output logic [11:0] slot_addr1,
  output logic [11:0] value0,
  output logic [11:0] value1,

  input  logic        load_enable,
  input  logic [6:0]  load_index,
  input  logic [11:0] load_value0,
  input  logic [11:0] load_value1,
  input  logic        clear
);

  // ==========================================================================
  // Entry file
  // ==========================================================================

  logic [11:0] entry [256];
  logic [11:0] port_x_data;
  logic [11:0] port_y_data;
  logic        clear_all;
  logic        commit_a;
  logic        commit_b;

  logic [7:0]  update_digit_a;
  logic [7:0]  update_digit_b;

  // Every entry is written through one of two ports. Port X carries the
  // update of digit a or the even entry of a load, port Y the update of
  // digit b or the odd entry.
  assign clear_all = clear | ~rst_n;

  for (genvar i = 0; i < 256; i++) begin : g_entry
    logic write_this;
    logic take_x;
    logic entry_clock;
    logic [11:0] stored;

    assign write_this = clear_all
                      | (load_enable & load_index == i[7:1])
                      | (commit_a & update_digit_a == i[7:0])
                      | (commit_b & update_digit_b == i[7:0]);
    assign take_x = load_enable ? ~i[0] : commit_a & update_digit_a == i[7:0];

    bwt_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (write_this),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= take_x ? port_x_data : port_y_data;
    end

    assign entry[i] = stored;
  end

  // ==========================================================================
  // Read stage
  // ==========================================================================

  logic [1:0]  update_valid;
  logic        update_write;
  logic [11:0] operand_a;
  logic [11:0] operand_b;
  logic [11:0] pointer_a;
  logic [11:0] pointer_b;

  // A held pair keeps its digits and reloads its operands with the bypassed
  // values, so that a write made in the cycle before the hold is not lost.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      update_valid <= 2'b00;
    end else if (!hold) begin
      update_valid <= in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (hold) begin
      operand_a <= pointer_a;
      operand_b <= pointer_b;
    end else begin
      update_digit_a <= in_digit0;
      update_digit_b <= in_digit1;
      update_write <= write_enable;
      operand_a <= entry[in_digit0];
      operand_b <= entry[in_digit1];
    end
  end

  // ==========================================================================
  // Update stage
  // ==========================================================================

  logic        last_valid_a;
  logic        last_valid_b;
  logic [7:0]  last_digit_a;
  logic [7:0]  last_digit_b;
  logic [11:0] last_value_a;
  logic [11:0] last_value_b;
  logic        same_digit;
  logic [11:0] next_a;
  logic [11:0] next_b;

  // bypass of the previous cycle's writes
  always_comb begin
    pointer_a = operand_a;
    if (last_valid_a && last_digit_a == update_digit_a) begin
      pointer_a = last_value_a;
    end else if (last_valid_b && last_digit_b == update_digit_a) begin
      pointer_a = last_value_b;
    end
  end

  always_comb begin
    pointer_b = operand_b;
    if (last_valid_a && last_digit_a == update_digit_b) begin
      pointer_b = last_value_a;
    end else if (last_valid_b && last_digit_b == update_digit_b) begin
      pointer_b = last_value_b;
    end
  end

  // pair arithmetic
  assign same_digit = update_valid[0] & update_valid[1] & update_digit_a == update_digit_b;
  assign next_a = pointer_a + (same_digit ? 12'd2 : 12'd1);
  assign next_b = pointer_b + 12'd1;

  assign commit_a = update_valid[0] & update_write & ~hold;
  assign commit_b = update_valid[1] & update_write & ~hold & ~same_digit;

  assign port_x_data = clear_all ? 12'd0 : load_enable ? load_value0 : next_a;
  assign port_y_data = clear_all ? 12'd0 : load_enable ? load_value1 : next_b;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_valid_a <= 1'b0;
      last_valid_b <= 1'b0;
    end else begin
      last_valid_a <= commit_a;
      last_valid_b <= commit_b;
    end
  end

  always_ff @(posedge core_clk) begin
    last_digit_a <= update_digit_a;
    last_digit_b <= update_digit_b;
    last_value_a <= next_a;
    last_value_b <= next_b;
  end

  // slots of the committed pair
  assign slot_valid = update_valid & {2{~hold}};
  assign slot_addr0 = pointer_a;
  assign slot_addr1 = same_digit ? pointer_a + 12'd1 : pointer_b;
  assign value0 = pointer_a;
  assign value1 = pointer_b;

  // ==========================================================================
  // Checks
  // ==========================================================================

  a_load_or_clear: assert property (@(posedge core_clk) disable iff (!rst_n)
    !(load_enable && clear));

  // A load or clear is not bypassed, so no pair may be in flight with it.
  a_quiet_file: assert property (@(posedge core_clk) disable iff (!rst_n)
    !((load_enable || clear) && (in_valid != 2'b00 || update_valid != 2'b00)));

endmodule
