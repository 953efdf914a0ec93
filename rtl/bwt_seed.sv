// ----------------------------------------------------------------------------
// bwt_seed.sv: identity seed and block-done flag to pass 0
// ----------------------------------------------------------------------------

module bwt_seed (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        period_step,
  output logic        seeded,
  output logic        done_sent,
  output logic [3:0]  dn_ord_valid,
  output logic [27:0] dn_ord_word,
  output logic [15:0] dn_ord_lane,
  output logic [43:0] dn_ord_data,
  output logic        dn_ord_seed,
  output logic        dn_ord_done
);

  // ===========================================================================
  // Slot sequence
  // ===========================================================================

  // One word and lane of all four banks per cycle, 128 x 4 cycles in all
  logic [6:0] word;
  logic [1:0] lane;
  logic       writing;
  logic [1:0] word_fold;
  logic       done_owed;
  logic       send_done;

  assign writing = !seeded;
  assign word_fold = word[1:0] ^ word[3:2] ^ word[5:4] ^ {1'b0, word[6]};
  assign send_done = done_owed && seeded;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      word <= '0;
      lane <= '0;
      seeded <= 1'b0;
    end else if (writing) begin
      lane <= lane + 2'd1;
      if (lane == 2'd3) begin
        word <= word + 7'd1;
      end
      if (lane == 2'd3 && word == 7'd127) begin
        seeded <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Done flag, once per period
  // ===========================================================================

  // The flag leaves only after the last seed write, on the same link, so it
  // reaches pass 0 behind every seed write of the first period.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      done_owed <= 1'b0;
    end else if (period_step) begin
      done_owed <= 1'b1;
    end else if (send_done) begin
      done_owed <= 1'b0;
    end
  end

  assign done_sent = !done_owed;

  // ===========================================================================
  // Order link output flops
  // ===========================================================================

  // Bank b takes the entry whose folded bank is b within this word and lane
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dn_ord_valid <= '0;
      dn_ord_seed <= 1'b0;
      dn_ord_done <= 1'b0;
    end else begin
      dn_ord_valid <= {4{writing}};
      dn_ord_seed <= writing;
      dn_ord_done <= send_done;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      dn_ord_word[7*bank +: 7] <= word;
      dn_ord_lane[4*bank +: 4] <= 4'b0001 << lane;
      dn_ord_data[11*bank +: 11] <= {word, lane, 2'(bank) ^ lane ^ word_fold};
    end
  end

endmodule
