// ----------------------------------------------------------------------------
// bwt_block_store.sv: two block copies with lane reads
// ----------------------------------------------------------------------------

module bwt_block_store (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         current_half,

  input  logic [1:0]   read_valid,
  input  logic [6:0]   read_word0,
  input  logic [6:0]   read_word1,
  input  logic         read_hold,
  output logic [127:0] read_data0,
  output logic [127:0] read_data1,

  input  logic         write_valid,
  input  logic [6:0]   write_word,
  input  logic [127:0] write_data,
  output logic         write_full,
  output logic         write_empty
);

  // ==========================================================================
  // Write buffer
  // ==========================================================================

  logic [1:0]   buffer_count;
  logic [6:0]   first_word;
  logic [127:0] first_data;
  logic [6:0]   second_word;
  logic [127:0] second_data;
  logic         write_go;
  logic         load_first;
  logic         load_second;
  logic         first_from_second;
  logic         first_clock;
  logic         second_clock;

  assign write_full = buffer_count == 2'd2;
  assign write_empty = buffer_count == 2'd0;

  // first entry takes the second on a pop, else the new word
  assign first_from_second = write_go & buffer_count == 2'd2;
  assign load_first = first_from_second
                    | (write_valid & (buffer_count == 2'd0 | (buffer_count == 2'd1 & write_go)));
  assign load_second = write_valid & (buffer_count == 2'd2 | (buffer_count == 2'd1 & ~write_go));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
    end else begin
      buffer_count <= buffer_count + {1'b0, write_valid} - {1'b0, write_go};
    end
  end

  bwt_clock_gate u_first_gate (
    .clock       (core_clk),
    .enable      (load_first),
    .test_enable (scan_en),
    .gated_clock (first_clock)
  );

  bwt_clock_gate u_second_gate (
    .clock       (core_clk),
    .enable      (load_second),
    .test_enable (scan_en),
    .gated_clock (second_clock)
  );

  always_ff @(posedge first_clock) begin
    first_word <= first_from_second ? second_word : write_word;
    first_data <= first_from_second ? second_data : write_data;
  end

  always_ff @(posedge second_clock) begin
    second_word <= write_word;
    second_data <= write_data;
  end

  // ==========================================================================
  // Word registers
  // ==========================================================================

  // A lane reads its copy only when the word changes. The registers forget
  // their words at every change of half.
  logic [6:0]  last_word [2];
  logic [1:0]  last_known;
  logic        last_half;
  logic        same_half;
  logic [1:0]  request_read;
  logic        pins_frozen;

  assign same_half = last_half == current_half;
  assign request_read[0] = read_valid[0] & ~(same_half & last_known[0] & last_word[0] == read_word0);
  assign request_read[1] = read_valid[1] & ~(same_half & last_known[1] & last_word[1] == read_word1);

  always_ff @(posedge core_clk) begin
    last_half <= current_half;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_known <= 2'b00;
    end else if (!same_half) begin
      last_known <= request_read;
    end else begin
      last_known <= last_known | request_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_read[0]) begin
      last_word[0] <= read_word0;
    end
    if (request_read[1]) begin
      last_word[1] <= read_word1;
    end
  end

  // ==========================================================================
  // Macro pins
  // ==========================================================================

  logic [7:0]   pin_address [2];
  logic [1:0]   pin_read;
  logic         pin_write;
  logic [127:0] pin_data;
  logic         data_clock;

  // Reads take the pins first. A buffered word goes in a cycle in which no
  // copy is read, and a held read keeps the pins until it is sampled.
  assign pins_frozen = read_hold & (pin_read != 2'b00);
  assign write_go = ~write_empty & ~pins_frozen & (request_read == 2'b00);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pin_read <= 2'b00;
      pin_write <= 1'b0;
    end else if (!pins_frozen) begin
      pin_read <= request_read;
      pin_write <= write_go;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!pins_frozen) begin
      if (request_read[0]) begin
        pin_address[0] <= {current_half, read_word0};
      end else if (write_go) begin
        pin_address[0] <= {~current_half, first_word};
      end
      if (request_read[1]) begin
        pin_address[1] <= {current_half, read_word1};
      end else if (write_go) begin
        pin_address[1] <= {~current_half, first_word};
      end
    end
  end

  bwt_clock_gate u_data_gate (
    .clock       (core_clk),
    .enable      (write_go),
    .test_enable (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    pin_data <= first_data;
  end

  // ==========================================================================
  // Copies and holding registers
  // ==========================================================================

  logic [127:0] macro_data [2];
  logic [127:0] held_data [2];
  logic [1:0]   fresh;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fresh <= 2'b00;
    end else begin
      fresh <= pin_read & {2{~read_hold}};
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_copy
    logic         hold_clock;
    logic [127:0] held;

    bwt_ram_256x128 u_ram (
      .clock        (core_clk),
      .test_mode    (test_mode),
      .read_enable  (pin_read[l] & ~read_hold),
      .write_enable (pin_write),
      .address      (pin_address[l]),
      .write_data   (pin_data),
      .read_data    (macro_data[l])
    );

    bwt_clock_gate u_hold_gate (
      .clock       (core_clk),
      .enable      (fresh[l]),
      .test_enable (scan_en),
      .gated_clock (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      held <= macro_data[l];
    end

    assign held_data[l] = held;
  end

  assign read_data0 = fresh[0] ? macro_data[0] : held_data[0];
  assign read_data1 = fresh[1] ? macro_data[1] : held_data[1];

  // ==========================================================================
  // Checks
  // ==========================================================================

  a_no_overflow: assert property (@(posedge core_clk) disable iff (!rst_n)
    !(write_valid && write_full && !write_go));

  // The reader stalls while the buffer is full or its own read is held.
  a_full_stalls_reader: assert property (@(posedge core_clk) disable iff (!rst_n)
    !(write_full && read_valid != 2'b00));

  a_held_request: assert property (@(posedge core_clk) disable iff (!rst_n)
    !(pins_frozen && read_valid != 2'b00));

endmodule
