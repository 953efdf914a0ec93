// ----------------------------------------------------------------------------
// bwt_scan_tb.sv: scan shift testbench of a gate-level netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

package bwt_scan_pkg;

  bit shift_mode;
  int monitors;
  int enable_faults;

endpackage

// Bound into every macro model by the level's generated scan_binds.sv
module bwt_scan_enable_monitor #(
  parameter int WIDTH = 2
) (
  input logic [WIDTH-1:0] enables
);

  initial bwt_scan_pkg::monitors++;

  // An unknown enable counts as raised, since the macro may take it as high
  always @(enables or bwt_scan_pkg::shift_mode) begin
    if (bwt_scan_pkg::shift_mode && enables !== '0) begin
      bwt_scan_pkg::enable_faults++;
      if (bwt_scan_pkg::enable_faults <= 10) begin
        $display("SCAN ERROR t=%0t: macro enable %b in shift mode at %m", $realtime, enables);
      end
    end
  end

endmodule

module bwt_scan_tb;

  `include "scan_level.svh"

  localparam realtime PERIOD         = 10.0;
  localparam int      PATTERN_MIN    = 256;
  localparam int      ERROR_LIMIT    = 10;
  localparam int      MATCH_WINDOW   = 64;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic              clock;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // Both scan clocks run at 10 ns in phase, starting low
  initial begin
    clock = 1'b0;
    forever #(PERIOD / 2) clock = !clock;
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > length) begin
        length = LENGTH[chain];
      end
    end
    return length;
  endfunction

  localparam int PATTERN = longest() > PATTERN_MIN ? longest() : PATTERN_MIN;
  localparam int CYCLES  = longest() + PATTERN;

  logic   sent [CHAINS][CYCLES];
  logic   seen [CHAINS][CYCLES];
  int     mismatches [CHAINS];
  int     error_count;
  longint checked_bits;
  int     seed;
  int     test_mode_value;

  // Cycle k drives scan_in at 10k + 1 ns, just after a falling edge, and
  // strobes scan_out at 10k + 4 ns, before the rising edge at 10k + 5 ns. A
  // chain of n flops shows the bit driven in cycle k at the strobe of cycle
  // k + n, because its lockup latches are open while the clock is low.
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // +test_mode=0 shows that the enable monitors see the functional enables
    if (!$value$plusargs("test_mode=%d", test_mode_value)) begin
      test_mode_value = 1;
    end

    scan_en   = 1'b1;
    test_mode = 1'(test_mode_value);
    scan_in   = '0;
    stimulus  = '0;
    #1;
    bwt_scan_pkg::shift_mode = 1'b1;

    $display("SCAN INFO %s: %0d chains, %0d scan flops, %0d macros, %0d shift cycles, seed %0d, test_mode %b",
             LEVEL, CHAINS, SCAN_FLOPS, MACROS, CYCLES, seed, test_mode);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
      for (int bit_index = 0; bit_index < STIMULUS_BITS; bit_index += 32) begin
        automatic logic [31:0] word = $urandom;
        for (int offset = 0; offset < 32 && bit_index + offset < STIMULUS_BITS; offset++) begin
          stimulus[bit_index + offset] = word[offset];
        end
      end

      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (cycle >= LENGTH[chain]) begin
          checked_bits++;
          if (seen[chain][cycle] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] == 1 && error_count < ERROR_LIMIT) begin
              error_count++;
              $display("SCAN ERROR chain %0d: strobe %0d shows %b, bit %0d was %b, %0d flops %s",
                       chain, cycle, seen[chain][cycle], cycle - LENGTH[chain],
                       sent[chain][cycle - LENGTH[chain]], LENGTH[chain], polarity(INVERT[chain]));
            end
          end
        end
      end
      #7;
    end

    bwt_scan_pkg::shift_mode = 1'b0;
    finish_run();
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  function automatic string polarity(bit invert);
    return invert ? "inverting" : "not inverting";
  endfunction

  // For a failing chain, the latency and polarity that the strobes do match
  task automatic explain(int chain);
    for (int latency = 0; latency + MATCH_WINDOW <= CYCLES; latency++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        automatic bit match = 1'b1;
        for (int cycle = latency; cycle < CYCLES && match; cycle++) begin
          if (seen[chain][cycle] !== (sent[chain][cycle - latency] ^ 1'(inverted))) begin
            match = 1'b0;
          end
        end
        if (match && CYCLES - latency >= MATCH_WINDOW) begin
          $display("SCAN INFO chain %0d: scan_out matches a chain of %0d flops, %s",
                   chain, latency, polarity(1'(inverted)));
          return;
        end
      end
    end
    $display("SCAN INFO chain %0d: scan_out matches no chain length or polarity", chain);
  endtask

  task automatic finish_run();
    int failing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] > 0) begin
        failing++;
        $display("SCAN ERROR chain %0d: %0d of %0d strobes wrong", chain, mismatches[chain],
                 CYCLES - LENGTH[chain]);
        explain(chain);
      end else begin
        $display("SCAN INFO chain %0d: %0d flops, %s, %0d bits out as shifted in", chain,
                 LENGTH[chain], polarity(INVERT[chain]), CYCLES - LENGTH[chain]);
      end
    end
    if (bwt_scan_pkg::monitors != MACROS) begin
      $display("SCAN ERROR %0d macro enable monitors bound, the netlist has %0d macros",
               bwt_scan_pkg::monitors, MACROS);
    end
    $display("SCAN INFO %0d strobes checked, %0d macro enable faults in shift mode",
             checked_bits, bwt_scan_pkg::enable_faults);
    if (failing == 0 && bwt_scan_pkg::enable_faults == 0 && bwt_scan_pkg::monitors == MACROS && checked_bits > 0) begin
      $display("SCAN-SIM PASS %s", LEVEL);
    end else begin
      $display("SCAN-SIM FAIL %s: %0d chains wrong, %0d enable faults", LEVEL, failing,
               bwt_scan_pkg::enable_faults);
    end
    $finish;
  endtask

endmodule
