// =====================================================================
// reset_x_tb.sv
// Four-state reset check of the gateway top
// =====================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  localparam string CHECK_NAME = "reset-x";

  `include "gateway_harness.svh"

  // ===================================================================
  // Outputs
  // ===================================================================

  // Control outputs are judged. Data outputs (IDs, tags, read data,
  // apb_prdata and scan_out) only count their unknown cycles.
  localparam int CONTROLS = 17;
  localparam int DATA     = 7;

  string control_name [CONTROLS] = '{
    "pwr_sw_off_req", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp",
    "s_axi_arready", "s_axi_rvalid", "s_axi_rresp", "s_axi_rlast", "rsp_ready",
    "rsp_done_valid", "rsp_done_err", "core_ready", "core_rsp_valid", "fence_ack",
    "apb_pready", "apb_pslverr"};
  string data_name [DATA] = '{
    "s_axi_bid", "s_axi_rid", "s_axi_rdata", "rsp_done_tag", "core_rdata", "apb_prdata", "scan_out"};

  function automatic bit [CONTROLS-1:0] control_unknown();
    return {$isunknown(apb_pslverr), $isunknown(apb_pready), $isunknown(fence_ack),
            $isunknown(core_rsp_valid), $isunknown(core_ready), $isunknown(rsp_done_err),
            $isunknown(rsp_done_valid), $isunknown(rsp_ready), $isunknown(s_axi_rlast),
            $isunknown(s_axi_rresp), $isunknown(s_axi_rvalid), $isunknown(s_axi_arready),
            $isunknown(s_axi_bresp), $isunknown(s_axi_bvalid), $isunknown(s_axi_wready),
            $isunknown(s_axi_awready), $isunknown(pwr_sw_off_req)};
  endfunction

  function automatic bit [DATA-1:0] data_unknown();
    return {$isunknown(scan_out), $isunknown(apb_prdata), $isunknown(core_rdata),
            $isunknown(rsp_done_tag), $isunknown(s_axi_rdata), $isunknown(s_axi_rid),
            $isunknown(s_axi_bid)};
  endfunction

  // Ready, valid, acknowledge and request outputs are gated by the
  // internal reset from the edge at which it asserts, the second rising
  // edge after the reset input falls. The response codes, RLAST,
  // rsp_done_err and apb_pslverr come from registers that take the reset
  // at the next edge, so they are judged from the third.
  string late_controls [5] = '{"s_axi_bresp", "s_axi_rresp", "s_axi_rlast", "rsp_done_err", "apb_pslverr"};

  function automatic int judged_from(int index);
    foreach (late_controls[i]) begin
      if (control_name[index] == late_controls[i]) begin
        return 3;
      end
    end
    return 2;
  endfunction

  function automatic bit on_apb_clock(int index);
    return control_name[index].substr(0, 3) == "apb_";
  endfunction

  // ===================================================================
  // Monitor
  // ===================================================================

  int  clk_edges_in_reset = 0;
  int  apb_edges_in_reset = 0;
  bit  monitor_on         = 1'b0;
  int  checked_cycles     = 0;
  int  unknown_cycles [CONTROLS];
  int  early_cycles [CONTROLS];
  realtime first_unknown [CONTROLS];
  int  data_unknown_cycles [DATA];

  always @(posedge clk) begin
    clk_edges_in_reset <= rst_n ? clk_edges_in_reset : clk_edges_in_reset + 1;
  end

  always @(posedge apb_clk) begin
    apb_edges_in_reset <= apb_rst_n ? apb_edges_in_reset : apb_edges_in_reset + 1;
  end

  always @(negedge clk) begin
    bit [CONTROLS-1:0] unknown;
    bit [DATA-1:0]     data;
    int                edges;
    if (monitor_on) begin
      unknown = control_unknown();
      data    = data_unknown();
      checked_cycles++;
      for (int i = 0; i < CONTROLS; i++) begin
        edges = on_apb_clock(i) ? apb_edges_in_reset : clk_edges_in_reset;
        if (unknown[i] && edges >= judged_from(i)) begin
          if (unknown_cycles[i] == 0) begin
            first_unknown[i] = $realtime;
            fail($sformatf("%s is unknown at %0.1f ns, after reset has acted", control_name[i], $realtime));
          end
          unknown_cycles[i]++;
        end else if (unknown[i] && edges >= 2) begin
          early_cycles[i]++;
        end
      end
      for (int i = 0; i < DATA; i++) begin
        data_unknown_cycles[i] += data[i];
      end
    end
  end

  // ===================================================================
  // Run
  // ===================================================================

  initial begin
    logic [31:0] status;
    int          unknown_registers;

    for (int i = 0; i < CONTROLS; i++) begin
      unknown_cycles[i] = 0;
      early_cycles[i]   = 0;
    end
    for (int i = 0; i < DATA; i++) begin
      data_unknown_cycles[i] = 0;
    end
    forget_lines();

    // Both resets from time zero, every register unknown
    monitor_on = 1'b1;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    @(negedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;

    // The clk side refuses APB transfers for 48 cycles after both resets
    repeat (10) @(negedge apb_clk);

    // The sequencer powers the slices up by itself after the reset
    wait_power_state(STATE_ON);
    note($sformatf("power state ON at %0.1f ns", $realtime));

    traffic_round(64);
    repeat (50) @(negedge clk);

    // Summary
    note($sformatf("%0d cycles checked, %0d control outputs judged", checked_cycles, CONTROLS));
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_cycles[i] != 0) begin
        note($sformatf("  %-16s unknown in %0d cycles from %0.1f ns", control_name[i], unknown_cycles[i],
                       first_unknown[i]));
      end else if (early_cycles[i] != 0) begin
        note($sformatf("  %-16s known from edge %0d, unknown in the %0d cycle(s) before", control_name[i],
                       judged_from(i), early_cycles[i]));
      end
    end
    for (int i = 0; i < DATA; i++) begin
      note($sformatf("  data %-12s unknown in %0d cycles (not judged)", data_name[i], data_unknown_cycles[i]));
    end
`ifdef TOP_REGISTER_LIST
    // Registers without reset that the run did not load
    unknown_registers = 0;
    `define TOP_REGISTER(path) \
      if ($isunknown(dut.path)) begin \
        unknown_registers++; \
      end
    `include "gateway_registers.svh"
    `undef TOP_REGISTER
    note($sformatf("%0d of the top's registers are unknown at the end (not judged)", unknown_registers));
`endif
    finish_check();
  end

  // Watchdog
  initial begin
    #(200000.0);
    fail("watchdog: the run did not end within 200 us");
    finish_check();
  end

endmodule
