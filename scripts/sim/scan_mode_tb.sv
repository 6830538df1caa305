// =====================================================================
// scan_mode_tb.sv
// Rail request held low in test mode
// =====================================================================

`timescale 1ns / 1ps

// The top's own chains are not in the RTL, so a shift is imitated by
// loading every top register with random values in each cycle while
// test_mode is high.
module scan_mode_tb;

  localparam string CHECK_NAME     = "scan-mode";
  localparam int    SHIFT_CYCLES   = 400;

  `include "gateway_harness.svh"

  // ===================================================================
  // Request in test mode
  // ===================================================================

  int      high_cycles     = 0;
  int      reported        = 0;

  always @(pwr_sw_off_req or test_mode) begin
    if (test_mode === 1'b1) begin
      if (pwr_sw_off_req !== 1'b0 && reported < 10) begin
        reported++;
        fail($sformatf("pwr_sw_off_req is %b at %0.1f ns while test_mode is high", pwr_sw_off_req, $realtime));
      end
    end
  end

  // The sequencer's request register ahead of the test gate shows that
  // the random state did ask for the rail to go off.
  int test_cycles    = 0;
  int request_cycles = 0;

  always @(negedge clk) begin
    if (test_mode === 1'b1) begin
      test_cycles++;
      request_cycles += dut.u_sequencer.off_request_q === 1'b1;
      if (pwr_sw_off_req !== 1'b0) begin
        high_cycles++;
      end
    end
  end

  // ===================================================================
  // Random register state
  // ===================================================================

  // One random vector a cycle, rotated by a different amount for each
  // register
  logic [1023:0] scramble;

  task automatic scramble_registers();
    int count = 0;
    for (int word = 0; word < 32; word++) begin
      scramble[32*word +: 32] = $urandom();
    end
    `define TOP_REGISTER(path) \
      force dut.path = type(dut.path)'({scramble, scramble} >> ((count * 37) % 1024)); \
      release dut.path; \
      count++;
    `include "gateway_registers.svh"
    `undef TOP_REGISTER
  endtask

  // ===================================================================
  // Run
  // ===================================================================

  initial begin
    logic [31:0] status;

    forget_lines();
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    @(negedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;

    // The clk side refuses APB transfers for 48 cycles after both resets
    repeat (10) @(negedge apb_clk);
    wait_power_state(STATE_ON);

    // The rail request must be high before test mode, or the check proves
    // nothing.
    apb_write(PWR_CMD, 32'h1);
    wait_power_state(STATE_OFF);
    if (pwr_sw_off_req !== 1'b1) begin
      fail($sformatf("pwr_sw_off_req is %b in OFF before test mode", pwr_sw_off_req));
    end
    note($sformatf("power state OFF with pwr_sw_off_req high at %0.1f ns", $realtime));

    // Test mode, then shift with random state in every register. The
    // design's assertions are turned off, since random state breaks the
    // invariants that they check.
    @(negedge clk);
    test_mode = 1'b1;
    $assertoff(0, dut);
    repeat (4) @(negedge clk);
    scan_en = 1'b1;
    for (int shift = 0; shift < SHIFT_CYCLES; shift++) begin
      @(negedge clk);
      scan_in = {$urandom(), $urandom()};
      scramble_registers();
      if (shift % 100 == 50) begin
        rst_n = 1'b0;
      end else if (shift % 100 == 60) begin
        rst_n = 1'b1;
      end
    end

    // Capture cycles, and a power command over APB in test mode
    scan_en = 1'b0;
    repeat (8) @(negedge clk);
    fork
      apb_transfer(1'b1, PWR_CMD, 32'h1, status, status[31]);
      repeat (100) @(negedge clk);
    join
    scan_en = 1'b1;
    repeat (50) @(negedge clk);
    scan_en = 1'b0;
    @(negedge clk);
    test_mode = 1'b0;
    repeat (4) @(negedge clk);

    note($sformatf("%0d cycles in test mode, %0d of them shifting with random register state",
                   test_cycles, SHIFT_CYCLES));
    note($sformatf("the request register was high in %0d of them, pwr_sw_off_req high in %0d",
                   request_cycles, high_cycles));
    if (request_cycles == 0) begin
      fail("the request register was never high in test mode, so the check proved nothing");
    end
    if (high_cycles != 0) begin
      fail($sformatf("pwr_sw_off_req was not low in %0d cycles of test mode", high_cycles));
    end
    finish_check();
  end

  // Watchdog
  initial begin
    #(100000.0);
    fail("watchdog: the run did not end within 100 us");
    finish_check();
  end

endmodule
