// ----------------------------------------------------------------------------
// bwt_stream_fifo.sv: stream buffer with registered ready
// ----------------------------------------------------------------------------

module bwt_stream_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit REGISTERED_INPUT = 1'b0,
  parameter int PERMIT_DELAY = 2,
  parameter bit CLEAR_HEAD = 1'b0
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             accept_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             occupied
);

  // A registered input takes a beat when in_valid and in_ready are both high
  // and holds it for one cycle. Otherwise every in_valid beat is taken, and
  // the sender may send it only PERMIT_DELAY cycles after a cycle with in_ready
  // high.
  localparam int LEAD = REGISTERED_INPUT ? 1 : PERMIT_DELAY;
  localparam int RING = DEPTH - 1;
  localparam int COUNT_BITS = $clog2(DEPTH + LEAD + 2);

  // ---------------------------------------------------------------------------
  // Push side
  // ---------------------------------------------------------------------------

  logic             push;
  logic [WIDTH-1:0] push_data;

  if (REGISTERED_INPUT) begin : g_input_register
    logic             beat_valid;
    logic [WIDTH-1:0] beat_data;

    // The ring is clock gated, so port data first lands in a plain flop
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        beat_valid <= 1'b0;
      end else begin
        beat_valid <= in_valid && in_ready;
      end
    end

    always_ff @(posedge core_clk) begin
      beat_data <= in_data;
    end

    assign push = beat_valid;
    assign push_data = beat_data;
  end else begin : g_direct_input
    assign push = in_valid;
    assign push_data = in_data;
  end

  // ---------------------------------------------------------------------------
  // Ring storage
  // ---------------------------------------------------------------------------

  // Both pointers are one-hot, so that the entry enables and the head's read
  // select need no decode.
  logic [RING-1:0]       write_select;
  logic [RING-1:0]       read_select;
  logic [COUNT_BITS-1:0] ring_count;
  logic [WIDTH-1:0]      ring_entry [RING];
  logic [WIDTH-1:0]      ring_head;
  logic                  head_load;

  // Every push writes the ring, even one that bypasses it into the head, so
  // that the entry enables never depend on out_ready.
  for (genvar i = 0; i < RING; i++) begin : g_ring
    logic             entry_clock;
    logic [WIDTH-1:0] entry;

    bwt_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (push && write_select[i]),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= push_data;
    end

    assign ring_entry[i] = entry;
  end

  // Oldest entry
  always_comb begin
    ring_head = '0;
    for (int i = 0; i < RING; i++) begin
      ring_head = ring_head | (ring_entry[i] & {WIDTH{read_select[i]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_select <= RING'(1);
      read_select <= RING'(1);
    end else begin
      if (push) begin
        write_select <= {write_select[RING-2:0], write_select[RING-1]};
      end
      if (head_load) begin
        read_select <= {read_select[RING-2:0], read_select[RING-1]};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ring_count <= '0;
    end else if (push && !head_load) begin
      ring_count <= ring_count + 1'b1;
    end else if (head_load && !push) begin
      ring_count <= ring_count - 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Head register
  // ---------------------------------------------------------------------------

  logic ring_empty;
  logic pop;

  assign ring_empty = ring_count == '0;
  assign pop = out_valid && out_ready;
  assign head_load = (!out_valid || out_ready) && (!ring_empty || push);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid <= !ring_empty || push;
    end
  end

  // A head that drives top-level ports is cleared by reset, so that no port
  // is unknown after reset
  always_ff @(posedge core_clk) begin
    if (CLEAR_HEAD && !rst_n) begin
      out_data <= '0;
    end else if (head_load) begin
      out_data <= ring_empty ? push_data : ring_head;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  // in_ready promises room for one more beat on top of the beats held and
  // those that earlier promises may still bring.
  logic [COUNT_BITS-1:0] held_next;
  logic [COUNT_BITS-1:0] promised;

  assign held_next = ring_count + COUNT_BITS'(out_valid) + COUNT_BITS'(push) - COUNT_BITS'(pop);

  if (LEAD > 1) begin : g_promise_history
    logic [LEAD-2:0] history;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        history <= '0;
      end else begin
        history[0] <= in_ready;
        for (int i = 1; i < LEAD - 1; i++) begin
          history[i] <= history[i-1];
        end
      end
    end

    always_comb begin
      promised = COUNT_BITS'(in_ready);
      for (int i = 0; i < LEAD - 1; i++) begin
        promised = promised + COUNT_BITS'(history[i]);
      end
    end
  end else begin : g_promise_current
    assign promised = COUNT_BITS'(in_ready);
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= accept_enable && held_next + promised < COUNT_BITS'(DEPTH);
    end
  end

  assign occupied = out_valid || !ring_empty || push;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  a_no_overflow: assert property (@(posedge core_clk) disable iff (!rst_n)
    !(push && ring_count == COUNT_BITS'(RING) && !head_load));

endmodule
