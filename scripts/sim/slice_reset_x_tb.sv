// =====================================================================
// slice_reset_x_tb.sv
// Four-state reset check of the bank slice
// =====================================================================

`timescale 1ns / 1ps

module slice_reset_x_tb;

  localparam string CHECK_NAME  = "reset-x";
  localparam real   CLOCK_NS    = 1.0;
  localparam int    WAIT_CYCLES = 20000;

  `include "slice_harness.svh"

  // ===================================================================
  // Outputs
  // ===================================================================

  // Control outputs are judged from the first rising edge with rst_n
  // low, since the slice reset is synchronous. Read data and scan_out
  // only count their unknown cycles.
  localparam int CONTROLS = 9;
  localparam int DATA     = 3;

  string control_name [CONTROLS] = '{
    "core_ready", "core_rsp_valid", "gw_rq_valid", "gw_credit", "gw_epoch_seen",
    "gw_core_busy", "gw_idle", "bist_done", "bist_fail"};
  string data_name [DATA] = '{"core_rdata", "gw_rq_data", "scan_out"};

  function automatic bit [CONTROLS-1:0] control_unknown();
    return {$isunknown(bist_fail), $isunknown(bist_done), $isunknown(gw_idle),
            $isunknown(gw_core_busy), $isunknown(gw_epoch_seen), $isunknown(gw_credit),
            $isunknown(gw_rq_valid), $isunknown(core_rsp_valid), $isunknown(core_ready)};
  endfunction

  function automatic bit [DATA-1:0] data_unknown();
    return {$isunknown(scan_out), $isunknown(gw_rq_data), $isunknown(core_rdata)};
  endfunction

  // ===================================================================
  // Monitor
  // ===================================================================

  int edges_in_reset = 0;
  int checked_cycles = 0;
  int unknown_cycles [CONTROLS];
  int data_unknown_cycles [DATA];

  always @(posedge clk) begin
    edges_in_reset <= rst_n ? edges_in_reset : edges_in_reset + 1;
  end

  always @(negedge clk) begin
    bit [CONTROLS-1:0] unknown;
    bit [DATA-1:0]     data;
    if (edges_in_reset >= 1) begin
      unknown = control_unknown();
      data    = data_unknown();
      checked_cycles++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (unknown[i]) begin
          if (unknown_cycles[i] == 0) begin
            fail($sformatf("%s is unknown at %0.1f ns, after reset has acted", control_name[i], $realtime));
          end
          unknown_cycles[i]++;
        end
      end
      for (int i = 0; i < DATA; i++) begin
        data_unknown_cycles[i] += data[i];
      end
    end
  end

  // ===================================================================
  // Traffic
  // ===================================================================

  `define WAIT_HIGH(signal) \
    begin \
      int waited; \
      waited = 0; \
      do begin \
        @(posedge clk); \
        waited++; \
      end while ((signal) !== 1'b1 && waited < WAIT_CYCLES); \
      if ((signal) !== 1'b1) begin \
        fail($sformatf("%s not high within %0d cycles", `"signal`", WAIT_CYCLES)); \
      end \
    end

  // A gateway write to bank 0, its credit, a read command for it and the
  // pop of its data, then a core write and read on each port.
  task automatic traffic();
    logic [63:0] word;
    word = {$urandom(), $urandom()};

    @(negedge clk);
    gw_axi_valid = 1'b1;
    gw_axi_addr  = 10'h010;
    gw_axi_data  = word;
    gw_axi_strb  = 8'hFF;
    @(negedge clk);
    gw_axi_valid = 1'b0;
    `WAIT_HIGH(gw_credit[0])

    @(negedge clk);
    gw_rd_valid = 1'b1;
    gw_rd_addr  = 10'h010;
    @(negedge clk);
    gw_rd_valid = 1'b0;
    `WAIT_HIGH(gw_rq_valid)
    if (gw_rq_data !== word) begin
      fail($sformatf("read command returned 0x%016h, expected 0x%016h", gw_rq_data, word));
    end
    @(negedge clk);
    gw_rq_pop = 1'b1;
    @(negedge clk);
    gw_rq_pop = 1'b0;

    for (int port = 0; port < 2; port++) begin
      @(negedge clk);
      core_valid[port]           = 1'b1;
      core_we[port]              = 1'b1;
      core_addr[10*port +: 10]   = 10'(12 + port);
      core_wdata[64*port +: 64]  = word ^ 64'(port + 1);
      core_be[8*port +: 8]       = 8'hFF;
      `WAIT_HIGH(core_ready[port])
      @(negedge clk);
      core_we[port] = 1'b0;
      `WAIT_HIGH(core_ready[port])
      @(negedge clk);
      core_valid[port] = 1'b0;
      `WAIT_HIGH(core_rsp_valid[port])
      if (core_rdata[64*port +: 64] !== (word ^ 64'(port + 1))) begin
        fail($sformatf("core port %0d read 0x%016h", port, core_rdata[64*port +: 64]));
      end
    end
  endtask

  // ===================================================================
  // Run
  // ===================================================================

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_cycles[i] = 0;
    end
    for (int i = 0; i < DATA; i++) begin
      data_unknown_cycles[i] = 0;
    end

    // Reset from time zero, every register unknown
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    traffic();

    // BIST over the four banks, which leaves every control output active
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    `WAIT_HIGH(bist_done)
    if (bist_fail !== 4'd0) begin
      fail($sformatf("BIST reports banks %b failed", bist_fail));
    end
    repeat (20) @(negedge clk);
    traffic();
    repeat (20) @(negedge clk);

    note($sformatf("%0d cycles checked, %0d control outputs judged", checked_cycles, CONTROLS));
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_cycles[i] != 0) begin
        note($sformatf("  %-16s unknown in %0d cycles", control_name[i], unknown_cycles[i]));
      end
    end
    for (int i = 0; i < DATA; i++) begin
      note($sformatf("  data %-12s unknown in %0d cycles (not judged)", data_name[i], data_unknown_cycles[i]));
    end
    finish_check();
  end

  // Watchdog
  initial begin
    #(200000.0);
    fail("watchdog: the run did not end within 200 us");
    finish_check();
  end

endmodule
