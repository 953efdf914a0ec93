// ----------------------------------------------------------------------------
// bwt_pass_starts.sv: bucket-start macro, pointer load and forwarding
// ----------------------------------------------------------------------------

module bwt_pass_starts (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        current_half,
  input  logic        load_start,
  input  logic        forward_start,

  input  logic        write_valid,
  input  logic [6:0]  write_word,
  input  logic [31:0] write_data,

  output logic        load_enable,
  output logic [6:0]  load_index,
  output logic [11:0] load_value0,
  output logic [11:0] load_value1,

  output logic        forward_valid,
  output logic [6:0]  forward_word,
  output logic [31:0] forward_data
);

  // ==========================================================================
  // Read schedule
  // ==========================================================================

  logic       load_active;
  logic [6:0] load_next;
  logic       forward_active;
  logic [6:0] forward_next;
  logic       take_load;
  logic       take_forward;
  logic       pin_read;
  logic       pin_write;
  logic       pin_forward;

  // Incoming words are written as they arrive and a read waits for them.
  // Forward reads leave a free cycle after each one for the upstream words.
  assign take_load = ~write_valid & load_active;
  assign take_forward = ~write_valid & ~load_active & forward_active & ~(pin_read & pin_forward);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_next <= 7'd0;
    end else if (load_start) begin
      load_active <= 1'b1;
      load_next <= 7'd0;
    end else if (take_load) begin
      load_active <= load_next != 7'd127;
      load_next <= load_next + 7'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      forward_active <= 1'b0;
      forward_next <= 7'd0;
    end else if (forward_start) begin
      forward_active <= 1'b1;
      forward_next <= 7'd0;
    end else if (take_forward) begin
      forward_active <= forward_next != 7'd127;
      forward_next <= forward_next + 7'd1;
    end
  end

  // ==========================================================================
  // Macro pins
  // ==========================================================================

  logic [7:0]  pin_address;
  logic [31:0] pin_data;
  logic [6:0]  pin_word;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pin_read <= 1'b0;
      pin_write <= 1'b0;
    end else begin
      pin_read <= take_load | take_forward;
      pin_write <= write_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    pin_forward <= take_forward;
    if (write_valid) begin
      pin_address <= {~current_half, write_word};
      pin_data <= write_data;
    end else if (take_load) begin
      pin_address <= {current_half, load_next};
      pin_word <= load_next;
    end else if (take_forward) begin
      pin_address <= {current_half, forward_next};
      pin_word <= forward_next;
    end
  end

  logic [31:0] macro_data;

  bwt_ram_256x32 u_ram (
    .clock        (core_clk),
    .test_mode    (test_mode),
    .read_enable  (pin_read),
    .write_enable (pin_write),
    .address      (pin_address),
    .write_data   (pin_data),
    .read_data    (macro_data)
  );

  // ==========================================================================
  // Read results
  // ==========================================================================

  logic       result_load;
  logic       result_forward;
  logic [6:0] result_word;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      result_load <= 1'b0;
      result_forward <= 1'b0;
    end else begin
      result_load <= pin_read & ~pin_forward;
      result_forward <= pin_read & pin_forward;
    end
  end

  always_ff @(posedge core_clk) begin
    result_word <= pin_word;
  end

  // pointer words go through a holding register into the file
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      load_enable <= 1'b0;
    end else begin
      load_enable <= result_load;
    end
  end

  always_ff @(posedge core_clk) begin
    if (result_load) begin
      load_index <= result_word;
      load_value0 <= macro_data[11:0];
      load_value1 <= macro_data[27:16];
    end
  end

  // forwarded words go straight into the link flop
  assign forward_valid = result_forward;
  assign forward_word = result_word;
  assign forward_data = macro_data;

  // ==========================================================================
  // Checks
  // ==========================================================================

  a_loaded_before_forward: assert property (@(posedge core_clk) disable iff (!rst_n)
    !(forward_start && (load_active || load_start)));

endmodule
