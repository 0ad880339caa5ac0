// Scan-shift testbench for a routed netlist: every chain must return its pattern exactly its length later
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_chains.svh"

  // Shift at 20 MHz. Every chain sees at least LONGEST + MARGIN checked bits.
  localparam realtime PERIOD = 50ns;
  localparam int CYCLES = 2 * LONGEST + MARGIN;

  logic clk = 1'b0;
  logic reset_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `include "scan_shift_design.svh"

  // Patterns, one xorshift stream a chain
  bit sent [CHAINS][CYCLES];

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = xorshift(state);
        sent[chain][cycle] = state[16];
      end
    end
  end

  // Shift and compare
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic first_seen [CHAINS];

  initial begin
    int failed;
    failed = 0;
    foreach (compared[chain]) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    #1;

    // Before edge number cycle, a chain of length L shows the bit sent before edge cycle - L
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          logic expected;
          logic seen;
          expected = sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
          seen = scan_out[OUTPUT[chain]];
          compared[chain]++;
          if (seen !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
              first_seen[chain] = seen;
            end
          end
        end
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end

    // Report
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches, %s (scan_in[%0d] to scan_out[%0d]%s)",
               chain, LENGTH[chain], compared[chain], mismatches[chain], mismatches[chain] == 0 ? "PASS" : "FAIL",
               chain, OUTPUT[chain], INVERTED[chain] ? ", inverted" : "");
      if (mismatches[chain] != 0) begin
        $display("  first mismatch before edge %0d: expected %b, scan_out[%0d] was %b", first_mismatch[chain],
                 sent[chain][first_mismatch[chain] - LENGTH[chain]] ^ INVERTED[chain], OUTPUT[chain],
                 first_seen[chain]);
        failed++;
      end
    end
    if (failed != 0)
      $error("SCAN-SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN-SHIFT PASS: %0d chains, %0d cycles", CHAINS, CYCLES);
    $finish;
  end

endmodule
