// ----------------------------------------------------------------------------
// bwt_scatter.sv: scatter issue window and order-link slots
// ----------------------------------------------------------------------------

module bwt_scatter (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic [1:0]  entry_valid,
  input  logic [10:0] entry_slot0,
  input  logic [10:0] entry_slot1,
  input  logic [10:0] entry_position0,
  input  logic [10:0] entry_position1,
  input  logic        block_end,
  input  logic        block_skip,
  output logic        hold,

  output logic [3:0]  dn_ord_valid,
  output logic [27:0] dn_ord_word,
  output logic [15:0] dn_ord_lane,
  output logic [43:0] dn_ord_data,
  output logic        dn_ord_seed,
  output logic        dn_ord_done
);

  // ==========================================================================
  // New entries
  // ==========================================================================

  // bank, word, lane and position of one order write
  typedef struct packed {
    logic [1:0]  bank;
    logic [6:0]  word;
    logic [1:0]  lane;
    logic [10:0] position;
  } scatter_entry_t;

  function automatic scatter_entry_t make_entry(input logic [10:0] slot, input logic [10:0] value);
    scatter_entry_t made;
    made.bank = slot[1:0] ^ slot[3:2] ^ slot[5:4] ^ slot[7:6] ^ slot[9:8] ^ {1'b0, slot[10]};
    made.word = slot[10:4];
    made.lane = slot[3:2];
    made.position = value;
    return made;
  endfunction

  scatter_entry_t [1:0] arriving;
  logic [2:0]     arriving_count;

  // a lone lane-1 entry moves to the front
  always_comb begin
    arriving[0] = make_entry(entry_slot0, entry_position0);
    arriving[1] = make_entry(entry_slot1, entry_position1);
    if (!entry_valid[0]) begin
      arriving[0] = arriving[1];
    end
  end

  assign arriving_count = {2'b00, entry_valid[0]} + {2'b00, entry_valid[1]};

  // ==========================================================================
  // Issue
  // ==========================================================================

  // The window is kept in arrival order, position 0 oldest, and its valid
  // bits are a thermometer code. Each bank issues its oldest entry.
  scatter_entry_t [3:0] window;
  logic [3:0]     window_valid;
  logic [3:0]     issue;
  logic [3:0]     kept_valid;
  logic [2:0]     kept_count;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      issue[k] = window_valid[k];
      for (int j = 0; j < k; j++) begin
        if (window_valid[j] && window[j].bank == window[k].bank) begin
          issue[k] = 1'b0;
        end
      end
    end
  end

  assign kept_valid = window_valid & ~issue;
  assign kept_count = {2'b00, kept_valid[0]}
                    + {2'b00, kept_valid[1]}
                    + {2'b00, kept_valid[2]}
                    + {2'b00, kept_valid[3]};

  // ==========================================================================
  // Window update
  // ==========================================================================

  scatter_entry_t [3:0] kept;
  scatter_entry_t [3:0] next_window;
  logic [3:0]     next_valid;

  // entries left after the issue, moved down over the issued ones
  always_comb begin
    int slot;
    slot = 0;
    kept = window;
    for (int k = 0; k < 4; k++) begin
      if (kept_valid[k]) begin
        kept[slot] = window[k];
        slot = slot + 1;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (j < int'(kept_count)) begin
        next_window[j] = kept[j];
      end else if (j == int'(kept_count)) begin
        next_window[j] = arriving[0];
      end else begin
        next_window[j] = arriving[1];
      end
      next_valid[j] = j < int'(kept_count) + int'(arriving_count);
    end
  end

  // The pair is held only when the window will start full with every entry
  // in one bank, since only then does a cycle issue a single write. Holding on
  // every full window costs about 40 cycles a block on random data. The hold
  // is registered, so it has no path from the issue.
  logic next_mixed;

  always_comb begin
    next_mixed = 1'b0;
    for (int k = 1; k < 4; k++) begin
      if (next_valid[k] && next_window[k].bank != next_window[0].bank) begin
        next_mixed = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      window_valid <= 4'd0;
      hold <= 1'b0;
    end else begin
      window_valid <= next_valid;
      hold <= next_valid[3] & ~next_mixed;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int j = 0; j < 4; j++) begin
      if (next_valid[j]) begin
        window[j] <= next_window[j];
      end
    end
  end

  // ==========================================================================
  // Bank slots
  // ==========================================================================

  logic [3:0] bank_issue;
  scatter_entry_t [3:0] bank_entry;

  always_comb begin
    bank_issue = 4'd0;
    bank_entry = window;
    for (int k = 3; k >= 0; k--) begin
      if (issue[k]) begin
        bank_issue[window[k].bank] = 1'b1;
        bank_entry[window[k].bank] = window[k];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dn_ord_valid <= 4'd0;
    end else begin
      dn_ord_valid <= bank_issue;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (bank_issue[b]) begin
        dn_ord_word[7 * b +: 7] <= bank_entry[b].word;
        dn_ord_lane[4 * b +: 4] <= 4'b0001 << bank_entry[b].lane;
        dn_ord_data[11 * b +: 11] <= bank_entry[b].position;
      end
    end
  end

  assign dn_ord_seed = 1'b0;

  // ==========================================================================
  // Block done
  // ==========================================================================

  // The flag leaves 7 cycles after the last update, behind every write.
  logic       done_pending;
  logic [2:0] done_delay;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
      done_delay <= 3'd0;
      dn_ord_done <= 1'b0;
    end else begin
      dn_ord_done <= block_skip | (done_pending & done_delay == 3'd0);
      if (block_end) begin
        done_pending <= 1'b1;
        done_delay <= 3'd6;
      end else if (done_delay != 3'd0) begin
        done_delay <= done_delay - 3'd1;
      end else begin
        done_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // No entry is placed beyond position 3 and the oldest entry issues in
  // every cycle, so each write lands within 7 cycles of its update.
  a_no_entry_while_held: assert property (@(posedge core_clk) disable iff (!rst_n)
    !(hold && entry_valid != 2'b00));

  a_window_fits: assert property (@(posedge core_clk) disable iff (!rst_n)
    int'(kept_count) + int'(arriving_count) <= 4);

  a_oldest_issues: assert property (@(posedge core_clk) disable iff (!rst_n)
    !window_valid[0] || issue[0]);

  a_thermometer: assert property (@(posedge core_clk) disable iff (!rst_n)
    window_valid == 4'b0000 || window_valid == 4'b0001 || window_valid == 4'b0011
    || window_valid == 4'b0111 || window_valid == 4'b1111);

  a_done_after_writes: assert property (@(posedge core_clk) disable iff (!rst_n)
    !(block_skip || (done_pending && done_delay == 3'd0))
    || (window_valid == 4'd0 && entry_valid == 2'b00));

endmodule
