`timescale 1ns / 1ps

module scan_shift_tb;

  // Chain count, lengths and inversions, traced from the same netlist.
  `include "chains.svh"

  localparam int CHECKED_BITS = 64;

  // CLOCK AND TEST CONTROLS
  // Both clocks shift at 100 MHz, in phase, since each chain stays in one domain.
  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 clock = ~clock;

  // DESIGN
  // Functional inputs are left open. In shift every flip-flop takes its scan input, so their
  // unknown values never reach a chain.
`ifdef SCAN_TOP
  tlsrx dut (
    .clk_core     (clock),
    .clk_fabric   (clock),
    .rst_core_n   (1'b1),
    .rst_fabric_n (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  tlsrx_lane dut (
    .clk_core   (clock),
    .rst_core_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // SHIFT
  // A bit driven before rising edge k is in the chain's last flip-flop after edge k + length - 1,
  // so at the falling edge before rising edge m, scan_out shows bit m - length.
  int longest;
  int cycles;
  bit pattern [CHAINS][$];
  int mismatches [CHAINS];
  int passed;
  int failed;

  initial begin
    longest = 0;
    foreach (LENGTH[chain]) begin
      longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
    end
    cycles = longest + CHECKED_BITS;
    foreach (pattern[chain]) begin
      repeat (cycles) pattern[chain].push_back(1'($urandom_range(1)));
      mismatches[chain] = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERTS[chain];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $error("chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // RESULT
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        passed++;
      end else begin
        failed++;
      end
      $display("chain %0d: %0d flip-flops, %s, %0d bits checked, %0d mismatches", chain, LENGTH[chain],
               INVERTS[chain] ? "inverting" : "not inverting", cycles - LENGTH[chain], mismatches[chain]);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
