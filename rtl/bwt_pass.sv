// ----------------------------------------------------------------------------
// bwt_pass.sv: one counting-sort pass of the chain
// ----------------------------------------------------------------------------

module bwt_pass #(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         period_step,
  output logic         period_done,

  input  logic         up_blk_valid,
  input  logic         up_blk_kind,
  input  logic         up_blk_present,
  input  logic [6:0]   up_blk_addr,
  input  logic [127:0] up_blk_data,
  input  logic [3:0]   up_ord_valid,
  input  logic [27:0]  up_ord_word,
  input  logic [15:0]  up_ord_lane,
  input  logic [43:0]  up_ord_data,
  input  logic         up_ord_seed,
  input  logic         up_ord_done,

  output logic         dn_blk_valid,
  output logic         dn_blk_kind,
  output logic         dn_blk_present,
  output logic [6:0]   dn_blk_addr,
  output logic [127:0] dn_blk_data,
  output logic [3:0]   dn_ord_valid,
  output logic [27:0]  dn_ord_word,
  output logic [15:0]  dn_ord_lane,
  output logic [43:0]  dn_ord_data,
  output logic         dn_ord_seed,
  output logic         dn_ord_done,

  input  logic [1:0]   ctx_sel,
  input  logic         scan_en,
  input  logic         test_mode,
  // The chains are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam logic [10:0] LAST_REQUEST = LANES == 2 ? 11'd1023 : 11'd2047;
  localparam logic [7:0] SORT_CYCLE = 8'd200;

  // The order reads start three cycles ahead, so that the first block-copy
  // lookup comes in cycle 200, right after the window's last copy access.
  localparam logic [7:0] ORDER_CYCLE = SORT_CYCLE - 8'd3;

  // ==========================================================================
  // Port flops
  // ==========================================================================

  // The input flops have no reset because the source and the station clear
  // them while the reset is held.
  logic         local_rst_n;
  logic         step_seen;
  logic         link_valid;
  logic         link_kind;
  logic         link_present;
  logic [6:0]   link_addr;
  logic [127:0] link_data;

  always_ff @(posedge core_clk) begin
    local_rst_n <= rst_n;
    step_seen <= period_step;
    link_valid <= up_blk_valid;
    link_kind <= up_blk_kind;
    link_present <= up_blk_present;
    link_addr <= up_blk_addr;
    link_data <= up_blk_data;
  end

  assign scan_out = 8'd0;

  // ==========================================================================
  // Period control
  // ==========================================================================

  logic       initial_period;
  logic       finished;
  logic       half;
  logic       current_present;
  logic       next_present;
  logic [7:0] period_cycle;
  logic       sort_start;
  logic       order_start;
  logic       sort_phase;
  logic       upstream_done_seen;
  logic       upstream_starts_seen;
  logic       starts_sent;
  logic       block_done_sent;
  logic       ready;
  logic       last_start_word;
  logic       store_write_empty;
  logic       upstream_done;
  logic       absent_word;
  logic       starts_valid;
  logic [6:0] starts_word;

  assign sort_start = ~initial_period & period_cycle == SORT_CYCLE;
  assign order_start = ~initial_period & period_cycle == ORDER_CYCLE;
  assign last_start_word = link_valid & link_kind & link_addr == 7'd127;
  assign absent_word = sort_start & ~current_present;

  always_ff @(posedge core_clk) begin
    if (!local_rst_n) begin
      initial_period <= 1'b1;
      half <= 1'b0;
      current_present <= 1'b0;
      next_present <= 1'b0;
      period_cycle <= 8'd0;
    end else if (step_seen) begin
      initial_period <= 1'b0;
      half <= ~half;
      current_present <= next_present;
      next_present <= 1'b0;
      period_cycle <= 8'd0;
    end else begin
      if (last_start_word) begin
        next_present <= link_present;
      end
      if (period_cycle != 8'hff) begin
        period_cycle <= period_cycle + 8'd1;
      end
    end
  end

  // conditions for the end of a period
  always_ff @(posedge core_clk) begin
    if (!local_rst_n || step_seen) begin
      sort_phase <= 1'b0;
      upstream_done_seen <= 1'b0;
      upstream_starts_seen <= 1'b0;
      starts_sent <= 1'b0;
      block_done_sent <= 1'b0;
    end else begin
      sort_phase <= sort_phase | sort_start;
      upstream_done_seen <= upstream_done_seen | upstream_done;
      upstream_starts_seen <= upstream_starts_seen | last_start_word;
      starts_sent <= starts_sent | absent_word | (starts_valid & starts_word == 7'd127);
      block_done_sent <= block_done_sent | dn_ord_done;
    end
  end

  assign ready = sort_phase
               & block_done_sent
               & starts_sent
               & upstream_done_seen
               & upstream_starts_seen
               & store_write_empty;

  // After a reset the first pulse follows at once, because a pass has
  // nothing to set up.
  always_ff @(posedge core_clk) begin
    if (!local_rst_n || step_seen) begin
      finished <= 1'b0;
      period_done <= 1'b0;
    end else begin
      period_done <= ~finished & (initial_period | ready);
      finished <= finished | initial_period | ready;
    end
  end

  // ==========================================================================
  // Block forward
  // ==========================================================================

  // Copy 0 reads word 2j and copy 1 word 2j+1 in the access after cycle 3j.
  // Copy 0's word goes out from the macro, copy 1's a cycle later from its
  // holding register, and the upstream words take the two free cycles.
  logic       forward_block;
  logic [1:0] forward_phase;
  logic [5:0] forward_pair;
  logic       forward_request;
  logic [2:0] forward_delay;
  logic [6:0] forward_count;

  assign forward_request = forward_block & forward_phase == 2'd0;

  always_ff @(posedge core_clk) begin
    if (!local_rst_n) begin
      forward_block <= 1'b0;
      forward_phase <= 2'd0;
      forward_pair <= 6'd0;
      forward_delay <= 3'd0;
    end else begin
      forward_delay <= {forward_delay[1:0], forward_request};
      if (step_seen) begin
        forward_block <= next_present;
        forward_phase <= 2'd0;
        forward_pair <= 6'd0;
      end else if (forward_block) begin
        forward_phase <= forward_phase == 2'd2 ? 2'd0 : forward_phase + 2'd1;
        if (forward_request) begin
          forward_pair <= forward_pair + 6'd1;
          forward_block <= forward_pair != 6'd63;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (step_seen) begin
      forward_count <= 7'd0;
    end else if (forward_delay[1] || forward_delay[2]) begin
      forward_count <= forward_count + 7'd1;
    end
  end

  // ==========================================================================
  // Bucket starts
  // ==========================================================================

  logic        load_enable;
  logic [6:0]  load_index;
  logic [11:0] load_value0;
  logic [11:0] load_value1;
  logic [31:0] starts_data;

  bwt_pass_starts u_starts (
    .core_clk      (core_clk),
    .rst_n         (local_rst_n),
    .test_mode     (test_mode),
    .current_half  (half),
    .load_start    (step_seen & next_present),
    .forward_start (sort_start & current_present),
    .write_valid   (link_valid & link_kind),
    .write_word    (link_addr),
    .write_data    (link_data[31:0]),
    .load_enable   (load_enable),
    .load_index    (load_index),
    .load_value0   (load_value0),
    .load_value1   (load_value1),
    .forward_valid (starts_valid),
    .forward_word  (starts_word),
    .forward_data  (starts_data)
  );

  // ==========================================================================
  // Block link output
  // ==========================================================================

  logic [127:0] store_data0;
  logic [127:0] store_data1;
  logic         link_out;
  logic         link_out_clock;

  assign link_out = forward_delay[1] | forward_delay[2] | starts_valid | absent_word;

  always_ff @(posedge core_clk) begin
    if (!local_rst_n) begin
      dn_blk_valid <= 1'b0;
    end else begin
      dn_blk_valid <= link_out;
    end
  end

  always_ff @(posedge core_clk) begin
    if (link_out) begin
      dn_blk_kind <= ~forward_delay[1] & ~forward_delay[2];
      dn_blk_present <= ~absent_word;
      dn_blk_addr <= forward_delay[1] || forward_delay[2] ? forward_count : absent_word ? 7'd127 : starts_word;
    end
  end

  bwt_clock_gate u_link_gate (
    .clock       (core_clk),
    .enable      (link_out),
    .test_enable (scan_en),
    .gated_clock (link_out_clock)
  );

  always_ff @(posedge link_out_clock) begin
    if (forward_delay[1]) begin
      dn_blk_data <= store_data0;
    end else if (forward_delay[2]) begin
      dn_blk_data <= store_data1;
    end else begin
      dn_blk_data <= {96'd0, absent_word ? 32'd0 : starts_data};
    end
  end

  // ==========================================================================
  // Sort: order read
  // ==========================================================================

  logic        hold;
  logic        store_write_full;
  logic        advance;
  logic        front_advance;
  logic        order_active;
  logic [10:0] order_index;
  logic        order_request;
  logic [1:0]  order_entries;
  logic [9:0]  order_pair;
  logic [10:0] order_data0;
  logic [10:0] order_data1;

  // A full scatter window freezes every stage. A full write buffer freezes
  // the stages up to the block-copy request and lets a bubble into the rest.
  assign advance = ~hold;
  assign front_advance = ~hold & ~store_write_full;
  assign order_request = order_active & front_advance;

  always_ff @(posedge core_clk) begin
    if (!local_rst_n) begin
      order_active <= 1'b0;
      order_index <= 11'd0;
    end else if (order_start) begin
      order_active <= current_present;
      order_index <= 11'd0;
    end else if (order_request) begin
      order_active <= order_index != LAST_REQUEST;
      order_index <= order_index + 11'd1;
    end
  end

  if (LANES == 2) begin : g_pair_read
    assign order_entries = order_request ? 2'b11 : 2'b00;
    assign order_pair = order_index[9:0];
  end else begin : g_single_read
    assign order_entries = order_request ? {order_index[0], ~order_index[0]} : 2'b00;
    assign order_pair = order_index[10:1];
  end

  bwt_order_buffer u_order (
    .core_clk      (core_clk),
    .rst_n         (local_rst_n),
    .test_mode     (test_mode),
    .current_group (half),
    .up_ord_valid  (up_ord_valid),
    .up_ord_word   (up_ord_word),
    .up_ord_lane   (up_ord_lane),
    .up_ord_data   (up_ord_data),
    .up_ord_seed   (up_ord_seed),
    .up_ord_done   (up_ord_done),
    .done_landed   (upstream_done),
    /* verilator lint_off PINCONNECTEMPTY */
    .zero_landed   (),
    .zero_address  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .read_valid    (order_entries),
    .read_pair     (order_pair),
    .read_hold     (~front_advance),
    .read_data0    (order_data0),
    .read_data1    (order_data1)
  );

  // ==========================================================================
  // Sort: positions and block-copy lookup
  // ==========================================================================

  // pin and macro stages of the order read
  logic       pins_valid;
  logic       pins_last;
  logic       pins_odd;
  logic       macro_valid;
  logic       macro_last;
  logic       macro_odd;

  always_ff @(posedge core_clk) begin
    if (!local_rst_n) begin
      pins_valid <= 1'b0;
      macro_valid <= 1'b0;
    end else if (front_advance) begin
      pins_valid <= order_request;
      macro_valid <= pins_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (front_advance) begin
      pins_last <= order_index == LAST_REQUEST;
      pins_odd <= order_index[0];
      macro_last <= pins_last;
      macro_odd <= pins_odd;
    end
  end

  // position stage
  logic        position_valid;
  logic        position_last;
  logic [10:0] position [LANES];
  logic [10:0] digit_address [LANES];

  always_ff @(posedge core_clk) begin
    if (!local_rst_n) begin
      position_valid <= 1'b0;
    end else if (front_advance) begin
      position_valid <= macro_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (front_advance) begin
      position_last <= macro_last;
      position[0] <= LANES == 2 || !macro_odd ? order_data0 : order_data1;
      if (LANES == 2) begin
        position[LANES - 1] <= order_data1;
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_digit_address
    assign digit_address[l] = position[l] + {9'd0, ctx_sel};
  end

  // block-copy request
  logic [1:0] store_request;
  logic [6:0] store_word0;
  logic [6:0] store_word1;
  logic       lookup_request;

  assign lookup_request = front_advance & position_valid;

  always_comb begin
    store_request = 2'b00;
    store_word0 = digit_address[0][10:4];
    store_word1 = digit_address[LANES - 1][10:4];
    if (forward_request) begin
      store_request = 2'b11;
      store_word0 = {forward_pair, 1'b0};
      store_word1 = {forward_pair, 1'b1};
    end else if (lookup_request) begin
      store_request = LANES == 2 ? 2'b11 : 2'b01;
    end
  end

  bwt_block_store u_store (
    .core_clk     (core_clk),
    .rst_n        (local_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .current_half (half),
    .read_valid   (store_request),
    .read_word0   (store_word0),
    .read_word1   (store_word1),
    .read_hold    (hold),
    .read_data0   (store_data0),
    .read_data1   (store_data1),
    .write_valid  (link_valid & ~link_kind),
    .write_word   (link_addr),
    .write_data   (link_data),
    .write_full   (store_write_full),
    .write_empty  (store_write_empty)
  );

  // pin and macro stages of the block-copy read
  logic        lookup_pins_valid;
  logic        lookup_pins_last;
  logic [3:0]  lookup_pins_byte [LANES];
  logic [10:0] lookup_pins_position [LANES];
  logic        lookup_macro_valid;
  logic        lookup_macro_last;
  logic [3:0]  lookup_macro_byte [LANES];
  logic [10:0] lookup_macro_position [LANES];

  always_ff @(posedge core_clk) begin
    if (!local_rst_n) begin
      lookup_pins_valid <= 1'b0;
      lookup_macro_valid <= 1'b0;
    end else if (advance) begin
      lookup_pins_valid <= lookup_request;
      lookup_macro_valid <= lookup_pins_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      lookup_pins_last <= position_last;
      lookup_macro_last <= lookup_pins_last;
      for (int l = 0; l < LANES; l++) begin
        lookup_pins_byte[l] <= digit_address[l][3:0];
        lookup_pins_position[l] <= position[l];
        lookup_macro_byte[l] <= lookup_pins_byte[l];
        lookup_macro_position[l] <= lookup_pins_position[l];
      end
    end
  end

  // ==========================================================================
  // Sort: digits and pointer update
  // ==========================================================================

  logic         digit_valid;
  logic         digit_last;
  logic [7:0]   digit [LANES];
  logic [10:0]  digit_position [LANES];
  logic [127:0] lookup_word [LANES];

  assign lookup_word[0] = store_data0;
  if (LANES == 2) begin : g_second_word
    assign lookup_word[LANES - 1] = store_data1;
  end

  always_ff @(posedge core_clk) begin
    if (!local_rst_n) begin
      digit_valid <= 1'b0;
    end else if (advance) begin
      digit_valid <= lookup_macro_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      digit_last <= lookup_macro_last;
      for (int l = 0; l < LANES; l++) begin
        digit[l] <= lookup_word[l][8 * lookup_macro_byte[l] +: 8];
        digit_position[l] <= lookup_macro_position[l];
      end
    end
  end

  // update stage companions of the bucket unit's operands
  logic        update_last;
  logic [10:0] update_position [LANES];

  always_ff @(posedge core_clk) begin
    if (advance) begin
      update_last <= digit_last;
      for (int l = 0; l < LANES; l++) begin
        update_position[l] <= digit_position[l];
      end
    end
  end

  logic [1:0]  bucket_valid;
  logic [1:0]  slot_valid;
  logic [11:0] slot_addr0;
  logic [11:0] slot_addr1;

  assign bucket_valid = LANES == 2 ? {2{digit_valid}} : {1'b0, digit_valid};

  bwt_bucket_unit u_bucket (
    .core_clk     (core_clk),
    .rst_n        (local_rst_n),
    .scan_en      (scan_en),
    .in_valid     (bucket_valid),
    .in_digit0    (digit[0]),
    .in_digit1    (digit[LANES - 1]),
    .write_enable (1'b1),
    .hold         (hold),
    .slot_valid   (slot_valid),
    .slot_addr0   (slot_addr0),
    .slot_addr1   (slot_addr1),
    /* verilator lint_off PINCONNECTEMPTY */
    .value0       (),
    .value1       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .load_enable  (load_enable),
    .load_index   (load_index),
    .load_value0  (load_value0),
    .load_value1  (load_value1),
    .clear        (1'b0)
  );

  // ==========================================================================
  // Scatter
  // ==========================================================================

  bwt_scatter u_scatter (
    .core_clk        (core_clk),
    .rst_n           (local_rst_n),
    .entry_valid     (slot_valid),
    .entry_slot0     (slot_addr0[10:0]),
    .entry_slot1     (slot_addr1[10:0]),
    .entry_position0 (update_position[0]),
    .entry_position1 (update_position[LANES - 1]),
    .block_end       (update_last & slot_valid[0]),
    .block_skip      (absent_word),
    .hold            (hold),
    .dn_ord_valid    (dn_ord_valid),
    .dn_ord_word     (dn_ord_word),
    .dn_ord_lane     (dn_ord_lane),
    .dn_ord_data     (dn_ord_data),
    .dn_ord_seed     (dn_ord_seed),
    .dn_ord_done     (dn_ord_done)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Test mode holds the bucket-start macro off and leaves its reads undefined,
  // so the pointers are checked again only after the core reset that follows.
  logic reset_since_test;

  always_ff @(posedge core_clk) begin
    if (test_mode) begin
      reset_since_test <= 1'b0;
    end else if (!local_rst_n) begin
      reset_since_test <= 1'b1;
    end
  end

  a_step_after_done: assert property (@(posedge core_clk) disable iff (!local_rst_n)
    !(step_seen && !finished));

  a_done_once: assert property (@(posedge core_clk) disable iff (!local_rst_n)
    !(period_done && !finished));

  a_slot_in_block: assert property (@(posedge core_clk) disable iff (!local_rst_n || !reset_since_test)
    !(slot_valid[0] && slot_addr0[11]) && !(slot_valid[1] && slot_addr1[11]));

  a_window_before_sort: assert property (@(posedge core_clk) disable iff (!local_rst_n)
    !(forward_block && sort_phase));

  a_lookup_in_sort: assert property (@(posedge core_clk) disable iff (!local_rst_n)
    !(lookup_request && !(sort_phase || sort_start)));

  a_one_link_word: assert property (@(posedge core_clk) disable iff (!local_rst_n)
    int'(forward_delay[1]) + int'(forward_delay[2]) + int'(starts_valid) + int'(absent_word) <= 1);

endmodule
