// ----------------------------------------------------------------------------
// bwt_frame.sv: frame partition of the engine
// ----------------------------------------------------------------------------

module bwt_frame (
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

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_last,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [15:0]  out_data,
  output logic         out_last,
  output logic [10:0]  out_index,

  output logic         stat_seeded,
  output logic         stat_busy,
  output logic         stat_short_block,
  output logic         stat_long_block,
  output logic         stat_block_in,
  output logic         stat_block_out,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // ===========================================================================
  // Port flops
  // ===========================================================================

  logic         reset_n;
  logic         step;
  logic         word_valid;
  logic         word_kind;
  logic         word_present;
  logic [6:0]   word_addr;
  logic [127:0] word_data;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
    step <= period_step;
    word_valid <= up_blk_valid;
    word_kind <= up_blk_kind;
    word_present <= up_blk_present;
    word_addr <= up_blk_addr;
    word_data <= up_blk_data;
  end

  // The chains are stitched in the layout
  assign scan_out = '0;

  // ===========================================================================
  // Period control
  // ===========================================================================

  logic        current_half;
  logic        current_present;
  logic        window_over;
  logic        open_enable;
  logic        starts_enable;
  logic        empty_request;
  logic        seeded;
  logic        ord_done_sent;
  logic        starts_sent;
  logic        gather_complete;
  logic        store_idle;
  logic        write_empty;
  logic        up_done;
  logic        up_start_last;
  logic        block_word;
  logic        zero_landed;
  logic [10:0] zero_address;
  logic [10:0] current_index;
  logic        block_open;

  assign block_word = word_valid && !word_kind;
  assign up_start_last = word_valid && word_kind && word_addr == 7'd127;
  assign store_idle = write_empty && !block_word;

  bwt_frame_control u_control (
    .core_clk         (core_clk),
    .rst_n            (reset_n),
    .period_step      (step),
    .period_done      (period_done),
    .current_half     (current_half),
    .current_present  (current_present),
    .window_over      (window_over),
    .open_enable      (open_enable),
    .starts_enable    (starts_enable),
    .empty_request    (empty_request),
    .seeded           (seeded),
    .ord_done_sent    (ord_done_sent),
    .starts_sent      (starts_sent),
    .gather_complete  (gather_complete),
    .store_idle       (store_idle),
    .up_done          (up_done),
    .up_start_last    (up_start_last),
    .up_start_present (word_present),
    .index_valid      (zero_landed),
    .index_value      (zero_address),
    .current_index    (current_index),
    .block_open       (block_open),
    .block_in         (stat_block_in),
    .block_out        (stat_block_out),
    .stat_busy        (stat_busy)
  );

  assign stat_seeded = seeded;

  // ===========================================================================
  // Ingest, histogram and bucket starts to pass 0
  // ===========================================================================

  bwt_ingest u_ingest (
    .core_clk       (core_clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .period_step    (step),
    .open_enable    (open_enable),
    .starts_enable  (starts_enable),
    .empty_request  (empty_request),
    .block_open     (block_open),
    .starts_sent    (starts_sent),
    .short_block    (stat_short_block),
    .long_block     (stat_long_block),
    .block_in       (stat_block_in),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_last        (in_last),
    .dn_blk_valid   (dn_blk_valid),
    .dn_blk_kind    (dn_blk_kind),
    .dn_blk_present (dn_blk_present),
    .dn_blk_addr    (dn_blk_addr),
    .dn_blk_data    (dn_blk_data)
  );

  // ===========================================================================
  // Identity seed and done flag to pass 0
  // ===========================================================================

  bwt_seed u_seed (
    .core_clk     (core_clk),
    .rst_n        (reset_n),
    .period_step  (step),
    .seeded       (seeded),
    .done_sent    (ord_done_sent),
    .dn_ord_valid (dn_ord_valid),
    .dn_ord_word  (dn_ord_word),
    .dn_ord_lane  (dn_ord_lane),
    .dn_ord_data  (dn_ord_data),
    .dn_ord_seed  (dn_ord_seed),
    .dn_ord_done  (dn_ord_done)
  );

  // ===========================================================================
  // Final order from pass 3
  // ===========================================================================

  logic [1:0]  order_read;
  logic [9:0]  order_pair;
  logic [10:0] order_entry0;
  logic [10:0] order_entry1;

  bwt_order_buffer u_order (
    .core_clk      (core_clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .current_group (current_half),
    .up_ord_valid  (up_ord_valid),
    .up_ord_word   (up_ord_word),
    .up_ord_lane   (up_ord_lane),
    .up_ord_data   (up_ord_data),
    .up_ord_seed   (up_ord_seed),
    .up_ord_done   (up_ord_done),
    .done_landed   (up_done),
    .zero_landed   (zero_landed),
    .zero_address  (zero_address),
    .read_valid    (order_read),
    .read_pair     (order_pair),
    .read_hold     (1'b0),
    .read_data0    (order_entry0),
    .read_data1    (order_entry1)
  );

  // ===========================================================================
  // Block copies from pass 3
  // ===========================================================================

  // Pass 3's start words are not stored, and word 127 gives the present bit
  logic [1:0]   block_read;
  logic [6:0]   block_word0;
  logic [6:0]   block_word1;
  logic [127:0] block_data0;
  logic [127:0] block_data1;

  /* verilator lint_off PINCONNECTEMPTY */
  bwt_block_store u_store (
    .core_clk     (core_clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .current_half (current_half),
    .read_valid   (block_read),
    .read_word0   (block_word0),
    .read_word1   (block_word1),
    .read_hold    (1'b0),
    .read_data0   (block_data0),
    .read_data1   (block_data1),
    .write_valid  (block_word),
    .write_word   (word_addr),
    .write_data   (word_data),
    .write_full   (),
    .write_empty  (write_empty)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Pass 3 forwards its block inside the window, before the gather reads
  a_words_in_window: assert property (@(posedge core_clk) disable iff (!reset_n)
    !(block_word && window_over));

  // ===========================================================================
  // Gather and output
  // ===========================================================================

  bwt_gather u_gather (
    .core_clk        (core_clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .period_step     (step),
    .window_over     (window_over),
    .current_present (current_present),
    .current_index   (current_index),
    .store_idle      (store_idle),
    .gather_complete (gather_complete),
    .block_out       (stat_block_out),
    .order_read      (order_read),
    .order_pair      (order_pair),
    .order_entry0    (order_entry0),
    .order_entry1    (order_entry1),
    .block_read      (block_read),
    .block_word0     (block_word0),
    .block_word1     (block_word1),
    .block_data0     (block_data0),
    .block_data1     (block_data1),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_last        (out_last),
    .out_index       (out_index)
  );

endmodule
