// ----------------------------------------------------------------------------
// bwt_gather.sv: last-column gather and output queue
// ----------------------------------------------------------------------------

module bwt_gather (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         period_step,
  input  logic         window_over,
  input  logic         current_present,
  input  logic [10:0]  current_index,
  input  logic         store_idle,
  output logic         gather_complete,
  output logic         block_out,
  output logic [1:0]   order_read,
  output logic [9:0]   order_pair,
  input  logic [10:0]  order_entry0,
  input  logic [10:0]  order_entry1,
  output logic [1:0]   block_read,
  output logic [6:0]   block_word0,
  output logic [6:0]   block_word1,
  input  logic [127:0] block_data0,
  input  logic [127:0] block_data1,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [15:0]  out_data,
  output logic         out_last,
  output logic [10:0]  out_index
);

  localparam int QUEUE_DEPTH = 8;

  // ===========================================================================
  // Pair issue
  // ===========================================================================

  // A pair is issued only while the queue has room for it and for every pair
  // still in the pipeline, so a beat never waits outside the queue.
  logic       active;
  logic       finished;
  logic       issue;
  logic [9:0] pair;
  logic [3:0] reserved;
  logic       send;

  assign issue = active && reserved != 4'(QUEUE_DEPTH);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      finished <= 1'b0;
      pair <= '0;
    end else if (period_step) begin
      active <= 1'b0;
      finished <= 1'b0;
      pair <= '0;
    end else begin
      if (!active && !finished && window_over && current_present && store_idle) begin
        active <= 1'b1;
      end else if (issue && pair == 10'd1023) begin
        active <= 1'b0;
        finished <= 1'b1;
      end
      if (issue) begin
        pair <= pair + 10'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (issue && !send) begin
      reserved <= reserved + 4'd1;
    end else if (send && !issue) begin
      reserved <= reserved - 4'd1;
    end
  end

  assign order_read = {2{issue}};
  assign order_pair = pair;

  // ===========================================================================
  // Pipeline control
  // ===========================================================================

  // Stage 2 takes the order entries, stage 3 requests the block words and
  // stage 5 writes the queue
  logic [5:1] stage_valid;
  logic [5:1] stage_last;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], issue};
    end
  end

  always_ff @(posedge core_clk) begin
    stage_last <= {stage_last[4:1], pair == 10'd1023};
  end

  // ===========================================================================
  // Positions and block lookup
  // ===========================================================================

  logic [10:0] position0;
  logic [10:0] position1;
  logic [10:0] previous0;
  logic [10:0] previous1;
  logic [3:0]  lane_select0;
  logic [3:0]  lane_select1;
  logic [3:0]  byte_select0;
  logic [3:0]  byte_select1;

  // Entries are registered straight from the order buffer's read mux
  always_ff @(posedge core_clk) begin
    if (stage_valid[2]) begin
      position0 <= order_entry0;
      position1 <= order_entry1;
    end
  end

  assign previous0 = position0 - 11'd1;
  assign previous1 = position1 - 11'd1;

  assign block_read = {2{stage_valid[3]}};
  assign block_word0 = previous0[10:4];
  assign block_word1 = previous1[10:4];

  always_ff @(posedge core_clk) begin
    lane_select0 <= previous0[3:0];
    lane_select1 <= previous1[3:0];
    byte_select0 <= lane_select0;
    byte_select1 <= lane_select1;
  end

  // ===========================================================================
  // Output queue
  // ===========================================================================

  logic [7:0]  byte0;
  logic [7:0]  byte1;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic        queue_empty;
  logic [16:0] queue_entry [QUEUE_DEPTH];
  logic [16:0] queue_head;

  // The selected bytes go from the block store's read mux into the queue
  assign byte0 = block_data0[8*byte_select0 +: 8];
  assign byte1 = block_data1[8*byte_select1 +: 8];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (stage_valid[5]) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (send) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic entry_clock;
    logic [16:0] entry;

    bwt_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (stage_valid[5] && write_pointer[2:0] == 3'(i)),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {stage_last[5], byte1, byte0};
    end

    assign queue_entry[i] = entry;
  end

  assign queue_empty = write_pointer == read_pointer;
  assign queue_head = queue_entry[read_pointer[2:0]];

  // ===========================================================================
  // Output port
  // ===========================================================================

  // out_ready reaches the logic through its port flop, so a beat leaves in
  // cycle t + 2 only if out_ready was high in cycle t. The output buffer takes
  // every beat that carries out_valid.
  logic ready_q;

  always_ff @(posedge core_clk) begin
    ready_q <= out_ready;
  end

  assign send = ready_q && !queue_empty;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      block_out <= 1'b0;
    end else begin
      out_valid <= send;
      out_last <= send && queue_head[16];
      block_out <= send && queue_head[16];
    end
  end

  always_ff @(posedge core_clk) begin
    if (send) begin
      out_data <= queue_head[15:0];
      out_index <= current_index;
    end
  end

  // ===========================================================================
  // Completion
  // ===========================================================================

  logic last_sent;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_sent <= 1'b0;
    end else if (period_step) begin
      last_sent <= 1'b0;
    end else if (send && queue_head[16]) begin
      last_sent <= 1'b1;
    end
  end

  assign gather_complete = last_sent || !current_present;

  a_queue_room: assert property (@(posedge core_clk) disable iff (!rst_n)
    !(stage_valid[5] && write_pointer[2:0] == read_pointer[2:0] && !queue_empty));

endmodule
