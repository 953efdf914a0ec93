// ----------------------------------------------------------------------------
// bwt_order_buffer.sv: order-link sink and pair read port
// ----------------------------------------------------------------------------

module bwt_order_buffer (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        current_group,

  input  logic [3:0]  up_ord_valid,
  input  logic [27:0] up_ord_word,
  input  logic [15:0] up_ord_lane,
  input  logic [43:0] up_ord_data,
  input  logic        up_ord_seed,
  input  logic        up_ord_done,
  output logic        done_landed,
  output logic        zero_landed,
  output logic [10:0] zero_address,

  input  logic [1:0]  read_valid,
  input  logic [9:0]  read_pair,
  input  logic        read_hold,
  output logic [10:0] read_data0,
  output logic [10:0] read_data1
);

  // ==========================================================================
  // Link input flops
  // ==========================================================================

  // These flops drive the write pins of both groups directly. They need no
  // reset because the source's output flops and the station are reset.
  logic [3:0]  write_valid;
  logic [27:0] write_word;
  logic [15:0] write_lane;
  logic [43:0] write_entry;
  logic        write_seed;

  always_ff @(posedge core_clk) begin
    write_valid <= up_ord_valid;
    write_word <= up_ord_word;
    write_lane <= up_ord_lane;
    write_entry <= up_ord_data;
    write_seed <= up_ord_seed;
    done_landed <= up_ord_done;
  end

  // ==========================================================================
  // Read pins
  // ==========================================================================

  logic [6:0]  pin_address;
  logic [7:0]  pin_read;
  logic [1:0]  pin_bank;
  logic [1:0]  pin_lane;
  logic [1:0]  pin_entries;
  logic [7:0]  request_read;
  logic [9:0]  pair_entry;
  logic [1:0]  pair_bank;

  // bank of entry 2m, with entry 2m+1 in the paired bank
  assign pair_entry = read_pair;
  assign pair_bank = {pair_entry[0], 1'b0}
                   ^ pair_entry[2:1]
                   ^ pair_entry[4:3]
                   ^ pair_entry[6:5]
                   ^ pair_entry[8:7]
                   ^ {1'b0, pair_entry[9]};

  for (genvar g = 0; g < 2; g++) begin : g_request_group
    for (genvar b = 0; b < 4; b++) begin : g_request_bank
      assign request_read[4 * g + b] = (current_group == g[0])
                                     & ((read_valid[0] & pair_bank == b[1:0])
                                      | (read_valid[1] & (pair_bank ^ 2'b01) == b[1:0]));
    end
  end

  // A held read stays on the pins with its enables masked, so the macro is
  // read exactly once.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pin_read <= 8'd0;
      pin_entries <= 2'b00;
    end else if (!read_hold) begin
      pin_read <= request_read;
      pin_entries <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!read_hold) begin
      pin_address <= read_pair[9:3];
      pin_bank <= pair_bank;
      pin_lane <= read_pair[2:1];
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [63:0] macro_data [8];

  for (genvar g = 0; g < 2; g++) begin : g_group
    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic        write_this;
      logic [63:0] bank_data;
      logic [63:0] bank_mask;

      assign write_this = write_valid[b] & (write_seed | current_group != g[0]);
      assign bank_data = {4{5'd0, write_entry[11 * b +: 11]}};

      for (genvar l = 0; l < 4; l++) begin : g_mask
        assign bank_mask[16 * l +: 16] = {16{write_lane[4 * b + l]}};
      end

      bwt_regfile_128x64 u_ram (
        .clock         (core_clk),
        .test_mode     (test_mode),
        .read_enable   (pin_read[4 * g + b] & ~read_hold),
        .read_address  (pin_address),
        .read_data     (macro_data[4 * g + b]),
        .write_enable  (write_this),
        .write_address (write_word[7 * b +: 7]),
        .write_data    (bank_data),
        .write_mask    (bank_mask)
      );
    end
  end

  // ==========================================================================
  // Holding registers
  // ==========================================================================

  logic [1:0]  fresh;
  logic [1:0]  fresh_bank;
  logic [1:0]  fresh_lane;
  logic        fresh_group;
  logic [10:0] macro_entry0;
  logic [10:0] macro_entry1;
  logic [10:0] held_entry0;
  logic [10:0] held_entry1;
  logic [63:0] word0;
  logic [63:0] word1;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fresh <= 2'b00;
    end else begin
      fresh <= pin_entries & {2{~read_hold}};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!read_hold) begin
      fresh_bank <= pin_bank;
      fresh_lane <= pin_lane;
      fresh_group <= current_group;
    end
  end

  assign word0 = macro_data[{fresh_group, fresh_bank}];
  assign word1 = macro_data[{fresh_group, fresh_bank ^ 2'b01}];
  assign macro_entry0 = word0[16 * fresh_lane +: 11];
  assign macro_entry1 = word1[16 * fresh_lane +: 11];

  always_ff @(posedge core_clk) begin
    if (fresh[0]) begin
      held_entry0 <= macro_entry0;
    end
    if (fresh[1]) begin
      held_entry1 <= macro_entry1;
    end
  end

  assign read_data0 = fresh[0] ? macro_entry0 : held_entry0;
  assign read_data1 = fresh[1] ? macro_entry1 : held_entry1;

  // ==========================================================================
  // Landing of position 0
  // ==========================================================================

  logic [3:0]  zero_bank;
  logic [6:0]  zero_word;
  logic [1:0]  zero_lane;

  for (genvar b = 0; b < 4; b++) begin : g_zero
    assign zero_bank[b] = write_valid[b] & write_entry[11 * b +: 11] == 11'd0;
  end

  always_comb begin
    zero_word = 7'd0;
    zero_lane = 2'd0;
    for (int b = 0; b < 4; b++) begin
      if (zero_bank[b]) begin
        zero_word = write_word[7 * b +: 7];
        zero_lane[1] = write_lane[4 * b + 2] | write_lane[4 * b + 3];
        zero_lane[0] = write_lane[4 * b + 1] | write_lane[4 * b + 3];
      end
    end
  end

  assign zero_landed = (zero_bank != 4'd0) & ~write_seed;
  assign zero_address[10:4] = zero_word;
  assign zero_address[3:2] = zero_lane;
  assign zero_address[1:0] = (zero_bank[1] | zero_bank[3] ? 2'b01 : 2'b00)
                           ^ (zero_bank[2] | zero_bank[3] ? 2'b10 : 2'b00)
                           ^ zero_lane
                           ^ zero_word[1:0]
                           ^ zero_word[3:2]
                           ^ zero_word[5:4]
                           ^ {1'b0, zero_word[6]};

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [11:0] block_writes;
  logic [2:0]  landed_writes;

  assign landed_writes = {2'b00, write_valid[0]}
                       + {2'b00, write_valid[1]}
                       + {2'b00, write_valid[2]}
                       + {2'b00, write_valid[3]};

  always_ff @(posedge core_clk) begin
    if (!rst_n || done_landed) begin
      block_writes <= 12'd0;
    end else if (!write_seed) begin
      block_writes <= block_writes + {9'd0, landed_writes};
    end
  end

  // A present block lands exactly 2048 writes before its done flag.
  a_block_writes: assert property (@(posedge core_clk) disable iff (!rst_n)
    !done_landed || block_writes == 12'd0 || block_writes == 12'd2048);

  a_held_request: assert property (@(posedge core_clk) disable iff (!rst_n)
    !(read_hold && read_valid != 2'b00));

  for (genvar b = 0; b < 4; b++) begin : g_check
    a_one_lane: assert property (@(posedge core_clk) disable iff (!rst_n)
      !write_valid[b]
      || write_lane[4 * b +: 4] == 4'b0001
      || write_lane[4 * b +: 4] == 4'b0010
      || write_lane[4 * b +: 4] == 4'b0100
      || write_lane[4 * b +: 4] == 4'b1000);
  end

endmodule
