// ----------------------------------------------------------------------------
// bwt_ingest.sv: ingest framing, histogram and bucket starts
// ----------------------------------------------------------------------------

module bwt_ingest (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         period_step,
  input  logic         open_enable,
  input  logic         starts_enable,
  input  logic         empty_request,
  output logic         block_open,
  output logic         starts_sent,
  output logic         short_block,
  output logic         long_block,
  output logic         block_in,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_last,
  output logic         dn_blk_valid,
  output logic         dn_blk_kind,
  output logic         dn_blk_present,
  output logic [6:0]   dn_blk_addr,
  output logic [127:0] dn_blk_data
);

  typedef enum logic [2:0] {
    IDLE,
    FILL,
    PAD,
    SETTLE,
    PREFIX,
    DRAIN,
    EMPTY,
    SENT
  } state_t;

  state_t state;

  // ===========================================================================
  // Ingest port flops
  // ===========================================================================

  logic         in_valid_q;
  logic         in_last_q;
  logic [127:0] in_data_q;
  logic         ready_taken;
  logic         data_clock;

  always_ff @(posedge core_clk) begin
    in_valid_q <= in_valid;
    in_last_q <= in_last;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_taken <= 1'b0;
    end else begin
      ready_taken <= in_ready;
    end
  end

  bwt_clock_gate u_data_gate (
    .clock       (core_clk),
    .enable      (in_ready),
    .test_enable (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    in_data_q <= in_data;
  end

  // ===========================================================================
  // Beat acceptance
  // ===========================================================================

  // in_ready is a one-cycle pulse. Its outcome is known only in the next cycle
  // from the port flops, so a new pulse waits for that cycle.
  logic       arrival;
  logic       dropping;
  logic       beat_arrival;
  logic       drop_arrival;
  logic [6:0] word_index;
  logic       close_short;
  logic       close_full;
  logic       counting;
  logic [2:0] pair;
  logic       load_pad;
  logic       load_word;
  logic       free_soon;
  logic       want_block;
  logic       want_drop;
  logic       empty_go;

  assign arrival = ready_taken && in_valid_q;
  assign beat_arrival = arrival && !dropping;
  assign drop_arrival = arrival && dropping;
  assign close_short = in_last_q && word_index != 7'd127;
  assign close_full = word_index == 7'd127;

  assign load_pad = state == PAD && (!counting || pair == 3'd7);
  assign load_word = beat_arrival || load_pad;
  assign free_soon = !counting || pair >= 3'd5;
  assign empty_go = state == IDLE && empty_request && !in_ready && !beat_arrival;

  assign want_block = (state == FILL || (state == IDLE && open_enable && !empty_go)) && !dropping && free_soon && !load_word;
  assign want_drop = dropping && !(drop_arrival && in_last_q);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !in_ready && (want_block || want_drop);
    end
  end

  // Drop after beat 127 without in_last
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dropping <= 1'b0;
    end else if (beat_arrival && close_full && !in_last_q) begin
      dropping <= 1'b1;
    end else if (drop_arrival && in_last_q) begin
      dropping <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      word_index <= '0;
    end else if (load_word) begin
      word_index <= word_index + 7'd1;
    end
  end

  // ===========================================================================
  // Block state
  // ===========================================================================

  logic       settled;
  logic       count_valid_d;
  logic [6:0] read_word;
  logic       emit_valid;
  logic [6:0] emit_word;
  logic       emit_last;
  logic       empty_emit;

  assign settled = !counting && !count_valid_d;
  assign emit_last = emit_valid && emit_word == 7'd127;
  assign empty_emit = state == EMPTY && starts_enable;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE,
        FILL: begin
          if (beat_arrival) begin
            if (close_short) begin
              state <= PAD;
            end else if (close_full) begin
              state <= SETTLE;
            end else begin
              state <= FILL;
            end
          end else if (empty_go) begin
            state <= EMPTY;
          end
        end
        PAD: begin
          if (load_pad && word_index == 7'd127) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (settled && starts_enable) begin
            state <= PREFIX;
          end
        end
        PREFIX: begin
          if (read_word == 7'd127) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (emit_last) begin
            state <= SENT;
          end
        end
        EMPTY: begin
          if (empty_emit) begin
            state <= SENT;
          end
        end
        SENT: begin
          if (period_step) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign block_open = state == FILL || state == PAD;
  assign starts_sent = state == SENT;

  // Error and block pulses
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      short_block <= 1'b0;
      long_block <= 1'b0;
      block_in <= 1'b0;
    end else begin
      short_block <= beat_arrival && close_short;
      long_block <= beat_arrival && close_full && !in_last_q;
      block_in <= beat_arrival && (close_short || close_full);
    end
  end

  // ===========================================================================
  // Histogram count, two bytes per cycle
  // ===========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      pair <= '0;
    end else if (load_word) begin
      counting <= 1'b1;
      pair <= '0;
    end else if (counting) begin
      counting <= pair != 3'd7;
      pair <= pair + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count_valid_d <= 1'b0;
    end else begin
      count_valid_d <= counting;
    end
  end

  // ===========================================================================
  // Bucket unit in count mode
  // ===========================================================================

  // The digit pair is registered ahead of the unit, because the unit's
  // 256-way read mux takes most of the cycle.
  logic        prefix_read;
  logic        unit_prefix;
  logic        unit_write;
  logic        unit_clear;
  logic [1:0]  unit_valid;
  logic [7:0]  unit_digit0;
  logic [7:0]  unit_digit1;
  logic [6:0]  unit_word;
  logic [11:0] unit_value0;
  logic [11:0] unit_value1;

  assign prefix_read = state == PREFIX;
  assign unit_clear = emit_last;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      unit_valid <= '0;
      unit_prefix <= 1'b0;
    end else begin
      unit_valid <= {2{counting || prefix_read}};
      unit_prefix <= prefix_read;
    end
  end

  // Digit pair and write enable
  always_ff @(posedge core_clk) begin
    unit_write <= !prefix_read;
    unit_word <= read_word;
    if (prefix_read) begin
      unit_digit0 <= {read_word, 1'b0};
      unit_digit1 <= {read_word, 1'b1};
    end else begin
      unit_digit0 <= dn_blk_data[16*pair +: 8];
      unit_digit1 <= dn_blk_data[16*pair + 8 +: 8];
    end
  end

  // The frame uses neither slots nor loads
  /* verilator lint_off PINCONNECTEMPTY */
  bwt_bucket_unit u_histogram (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (unit_valid),
    .in_digit0    (unit_digit0),
    .in_digit1    (unit_digit1),
    .hold         (1'b0),
    .write_enable (unit_write),
    .slot_valid   (),
    .slot_addr0   (),
    .slot_addr1   (),
    .value0       (unit_value0),
    .value1       (unit_value1),
    .load_enable  (1'b0),
    .load_index   (7'd0),
    .load_value0  (12'd0),
    .load_value1  (12'd0),
    .clear        (unit_clear)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ===========================================================================
  // Prefix sum
  // ===========================================================================

  logic        update_valid;
  logic [6:0]  update_word;
  logic [11:0] count0;
  logic [11:0] count1;
  logic [11:0] running;
  logic [11:0] start0;
  logic [11:0] start1;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_word <= '0;
    end else if (prefix_read) begin
      read_word <= read_word + 7'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      emit_valid <= 1'b0;
    end else begin
      update_valid <= unit_prefix;
      emit_valid <= update_valid;
    end
  end

  // Counts are registered once out of the update stage
  always_ff @(posedge core_clk) begin
    update_word <= unit_word;
    if (update_valid) begin
      count0 <= unit_value0;
      count1 <= unit_value1;
      emit_word <= update_word;
    end
  end

  assign start0 = running;
  assign start1 = running + count0;

  always_ff @(posedge core_clk) begin
    if (state == SETTLE) begin
      running <= '0;
    end else if (emit_valid) begin
      running <= start1 + count1;
    end
  end

  // ===========================================================================
  // Block link output flops
  // ===========================================================================

  logic          low_clock;
  logic          high_clock;
  logic [31:0]   link_low;
  logic [127:32] link_high;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dn_blk_valid <= 1'b0;
    end else begin
      dn_blk_valid <= load_word || emit_valid || empty_emit;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load_word || emit_valid || empty_emit) begin
      dn_blk_kind <= !load_word;
      dn_blk_present <= !empty_emit;
      dn_blk_addr <= load_word ? word_index : emit_valid ? emit_word : 7'd127;
    end
  end

  // The word register doubles as the histogram's beat register
  bwt_clock_gate u_low_gate (
    .clock       (core_clk),
    .enable      (load_word || emit_valid),
    .test_enable (scan_en),
    .gated_clock (low_clock)
  );

  bwt_clock_gate u_high_gate (
    .clock       (core_clk),
    .enable      (load_word),
    .test_enable (scan_en),
    .gated_clock (high_clock)
  );

  always_ff @(posedge low_clock) begin
    if (load_pad) begin
      link_low <= '0;
    end else if (beat_arrival) begin
      link_low <= in_data_q[31:0];
    end else begin
      link_low <= {4'd0, start1, 4'd0, start0};
    end
  end

  always_ff @(posedge high_clock) begin
    if (load_pad) begin
      link_high <= '0;
    end else begin
      link_high <= in_data_q[127:32];
    end
  end

  assign dn_blk_data = {link_high, link_low};

endmodule
