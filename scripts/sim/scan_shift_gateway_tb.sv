// =====================================================================
// scan_shift_gateway_tb.sv
// Shift through every scan chain of the gateway top
// =====================================================================

`timescale 1ns / 1ps

module scan_shift_gateway_tb;

  localparam string CHECK_NAME = "scan-shift";

  `include "gateway_harness.svh"
  `include "scan_chains.svh"

  // Bits shifted beyond the longest chain and checked at its output
  localparam int PATTERN_BITS = 512;

  // ===================================================================
  // Rail request
  // ===================================================================

  // Shifting through the sequencer's flops must never ask for VDD_SW to
  // be removed.
  int request_cycles = 0;

  always @(negedge clk) begin
    if (test_mode === 1'b1 && pwr_sw_off_req !== 1'b0) begin
      if (request_cycles == 0) begin
        fail($sformatf("pwr_sw_off_req is %b at %0.1f ns while test_mode is high", pwr_sw_off_req, $realtime));
      end
      request_cycles++;
    end
  end

  // ===================================================================
  // Shift
  // ===================================================================

  // Each clock shifts its own chains. Bit m of chain k enters at the
  // falling edge m of the chain's clock and must appear at scan_out at
  // falling edge m + length, inverted where the chain inverts.
  bit pattern [CHAINS][$];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];

  function automatic bit pattern_bit(int index);
    if (index < 64) begin
      return (index / 4) % 2;
    end
    return $urandom_range(1);
  endfunction

  task automatic shift(input string clock);
    int longest;
    bit expected;

    longest = -1;
    foreach (CHAIN_LENGTH[k]) begin
      if (CHAIN_CLOCK[k] == clock && CHAIN_LENGTH[k] > longest) begin
        longest = CHAIN_LENGTH[k];
      end
    end
    if (longest < 0) begin
      return;
    end

    for (int m = 0; m < longest + PATTERN_BITS; m++) begin
      if (clock == "apb_clk") begin
        @(negedge apb_clk);
      end else begin
        @(negedge clk);
      end
      for (int k = 0; k < CHAINS; k++) begin
        if (CHAIN_CLOCK[k] != clock) begin
          continue;
        end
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
  endtask

  // ===================================================================
  // Run
  // ===================================================================

  initial begin
    if (CHAINS != $bits(scan_out)) begin
      fail($sformatf("%0d chains traced for %0d scan outputs", CHAINS, $bits(scan_out)));
    end
    foreach (CHAIN_CLOCK[k]) begin
      checked[k]    = 0;
      mismatches[k] = 0;
      unknown[k]    = 0;
      if (CHAIN_CLOCK[k] != "clk" && CHAIN_CLOCK[k] != "apb_clk") begin
        fail($sformatf("chain %0d shifts on %s, which the harness does not drive", k, CHAIN_CLOCK[k]));
      end
    end

    // Test mode forces every clock gate on and isolation off, and takes
    // the resets from the pins, which stay high.
    @(negedge clk);
    rst_n     = 1'b1;
    apb_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en   = 1'b1;

    fork
      shift("clk");
      shift("apb_clk");
    join

    for (int k = 0; k < CHAINS; k++) begin
      note($sformatf("chain %0d: %0d flops, on %0s, %0s, %0d bits checked, %0d wrong, %0d unknown", k,
                     CHAIN_LENGTH[k], CHAIN_CLOCK[k], CHAIN_INVERTS[k] ? "inverting" : "not inverting",
                     checked[k], mismatches[k], unknown[k]));
      if (checked[k] < PATTERN_BITS) begin
        fail($sformatf("chain %0d: only %0d bits checked", k, checked[k]));
      end
    end
    note($sformatf("pwr_sw_off_req high in %0d cycles of test mode", request_cycles));
    finish_check();
  end

  // Watchdog
  initial begin
    #(1.0e7);
    fail("watchdog: the run did not end within 10 ms");
    finish_check();
  end

endmodule
