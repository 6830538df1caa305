// =====================================================================
// scan_shift_tb.sv
// Shift through every scan chain of the slice
// =====================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam string CHECK_NAME = "scan-shift";
  localparam real   CLOCK_NS   = 10.0;

  `include "slice_harness.svh"
  `include "scan_chains.svh"

  // Bits shifted beyond the longest chain and checked at its output
  localparam int PATTERN_BITS = 512;

  // ===================================================================
  // Shift
  // ===================================================================

  // Bit m of chain k enters at the falling edge m and must appear at
  // scan_out at falling edge m + length, inverted where the chain
  // inverts. The pattern opens with runs of zeros and ones, then goes on
  // at random.
  int longest;
  bit pattern [CHAINS][$];

  function automatic bit pattern_bit(int index);
    if (index < 64) begin
      return (index / 4) % 2;
    end
    return $urandom_range(1);
  endfunction

  initial begin
    int checked [CHAINS];
    int mismatches [CHAINS];
    int unknown [CHAINS];
    int shift_cycles;
    bit expected;

    longest = 0;
    foreach (CHAIN_LENGTH[k]) begin
      longest = CHAIN_LENGTH[k] > longest ? CHAIN_LENGTH[k] : longest;
      checked[k]    = 0;
      mismatches[k] = 0;
      unknown[k]    = 0;
    end
    shift_cycles = longest + PATTERN_BITS;

    // Test mode forces the clock gates on and takes the slice reset
    // from rst_n, which stays high.
    rst_n     = 1'b1;
    test_mode = 1'b1;
    scan_en   = 1'b1;

    for (int m = 0; m < shift_cycles; m++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (m >= CHAIN_LENGTH[k]) begin
          expected = pattern[k][m - CHAIN_LENGTH[k]] ^ CHAIN_INVERTS[k];
          checked[k]++;
          if ($isunknown(scan_out[k])) begin
            unknown[k]++;
          end else if (scan_out[k] !== expected) begin
            mismatches[k]++;
          end
          if (scan_out[k] !== expected && mismatches[k] + unknown[k] == 1) begin
            fail($sformatf("chain %0d: scan_out is %b at bit %0d, expected %b", k, scan_out[k],
                           m - CHAIN_LENGTH[k], expected));
          end
        end
        pattern[k].push_back(pattern_bit(m));
        scan_in[k] = pattern[k][m];
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      note($sformatf("chain %0d: %0d flops, %0s, %0d bits checked, %0d wrong, %0d unknown", k,
                     CHAIN_LENGTH[k], CHAIN_INVERTS[k] ? "inverting" : "not inverting", checked[k],
                     mismatches[k], unknown[k]));
      if (checked[k] < PATTERN_BITS) begin
        fail($sformatf("chain %0d: only %0d bits checked", k, checked[k]));
      end
    end
    finish_check();
  end

  // Watchdog
  initial begin
    #(1.0e7);
    fail("watchdog: the run did not end within 10 ms");
    finish_check();
  end

endmodule
