// =====================================================================
// power_x_tb.sv
// Four-state power cycle of the gateway top
// =====================================================================

`timescale 1ns / 1ps

// Runs with every register starting at zero, so that every unknown value
// in the top comes from the slice model while its rail is off.
module power_x_tb;

  localparam string CHECK_NAME = "power-x";

  `include "gateway_harness.svh"

  localparam int LOSS_LIMIT_CYCLES = 5;
  localparam int NAMES_REPORTED    = 20;

  // ===================================================================
  // Scans
  // ===================================================================

  function automatic int unknown_registers(ref string names[$]);
    names.delete();
    `define TOP_REGISTER(path) \
      if ($isunknown(dut.path)) begin \
        names.push_back(`"path`"); \
      end
    `include "gateway_registers.svh"
    `undef TOP_REGISTER
    return names.size();
  endfunction

  function automatic int register_count();
    int count = 0;
    `define TOP_REGISTER(path) count++;
    `include "gateway_registers.svh"
    `undef TOP_REGISTER
    return count;
  endfunction

  // Control outputs are judged in every cycle, data outputs while the
  // slices are isolated, since their registers have no reset.
  function automatic int unknown_outputs(ref string names[$], input bit with_data);
    names.delete();
    `define OUTPUT_PORT(port) \
      if ($isunknown(port)) begin \
        names.push_back(`"port`"); \
      end
    `OUTPUT_PORT(pwr_sw_off_req)
    `OUTPUT_PORT(s_axi_awready)
    `OUTPUT_PORT(s_axi_wready)
    `OUTPUT_PORT(s_axi_bresp)
    `OUTPUT_PORT(s_axi_bvalid)
    `OUTPUT_PORT(s_axi_arready)
    `OUTPUT_PORT(s_axi_rresp)
    `OUTPUT_PORT(s_axi_rlast)
    `OUTPUT_PORT(s_axi_rvalid)
    `OUTPUT_PORT(rsp_ready)
    `OUTPUT_PORT(rsp_done_valid)
    `OUTPUT_PORT(rsp_done_err)
    `OUTPUT_PORT(core_ready)
    `OUTPUT_PORT(core_rsp_valid)
    `OUTPUT_PORT(fence_ack)
    `OUTPUT_PORT(apb_pready)
    `OUTPUT_PORT(apb_pslverr)
    if (with_data) begin
      `OUTPUT_PORT(scan_out)
      `OUTPUT_PORT(s_axi_bid)
      `OUTPUT_PORT(s_axi_rid)
      `OUTPUT_PORT(s_axi_rdata)
      `OUTPUT_PORT(rsp_done_tag)
      `OUTPUT_PORT(core_rdata)
      `OUTPUT_PORT(apb_prdata)
    end
    `undef OUTPUT_PORT
    return names.size();
  endfunction

  function automatic string joined(ref string names[$], input int limit = NAMES_REPORTED);
    string text = "";
    foreach (names[i]) begin
      if (i == limit) begin
        return $sformatf("%s and %0d more", text, names.size() - limit);
      end
      text = (i == 0) ? names[i] : {text, ", ", names[i]};
    end
    return text;
  endfunction

  // All slice outputs clamped, north and south. A netlist has no pass
  // signals by name, so its clamp enables come from a traced list.
  function automatic bit slices_isolated();
    bit isolated = 1'b1;
`ifdef NETLIST_CLAMPS
    `define LANE_PASS(slice, north, south) \
      isolated &= dut.north === 1'b0 && dut.south === 1'b0;
    `include "gateway_clamps.svh"
    `undef LANE_PASS
`else
    `define LANE_CLAMPED(lane) \
      isolated &= dut.g_lane[lane].north_pass === 1'b0 && dut.g_lane[lane].south_pass === 1'b0;
    `LANE_CLAMPED(0)
    `LANE_CLAMPED(1)
    `LANE_CLAMPED(2)
    `LANE_CLAMPED(3)
    `LANE_CLAMPED(4)
    `LANE_CLAMPED(5)
    `LANE_CLAMPED(6)
    `LANE_CLAMPED(7)
    `undef LANE_CLAMPED
`endif
    return isolated;
  endfunction

  // ===================================================================
  // Monitor
  // ===================================================================

  // Nothing may be unknown, except after a loss of power-good: from the
  // loss to isolation (the window), and from isolation until the state
  // reaches OFF (the retirement), unknown registers and outputs are
  // collected for the report instead.
  bit      monitor_on      = 1'b0;
  bit      in_loss_window  = 1'b0;
  bit      retiring        = 1'b0;
  bit      loss_isolated   = 1'b0;
  int      checked_cycles  = 0;
  int      isolated_cycles = 0;
  int      window_cycles   = 0;
  int      retire_cycles   = 0;
  int      reported        = 0;
  realtime loss_time;
  realtime isolation_time;
  int      window_registers [string];
  int      window_outputs [string];
  int      retire_registers [string];
  int      retire_outputs [string];

  always @(negedge clk) begin
    string registers[$];
    string outputs[$];
    bit    isolated;
    if (monitor_on) begin
      checked_cycles++;
      isolated = slices_isolated();
      isolated_cycles += isolated;
      void'(unknown_registers(registers));
      void'(unknown_outputs(outputs, isolated || in_loss_window || retiring));

      if (in_loss_window && isolated) begin
        in_loss_window = 1'b0;
        retiring       = 1'b1;
        loss_isolated  = 1'b1;
        isolation_time = $realtime;
      end

      if (in_loss_window) begin
        window_cycles++;
        foreach (registers[i]) window_registers[registers[i]]++;
        foreach (outputs[i]) window_outputs[outputs[i]]++;
      end else if (retiring) begin
        retire_cycles++;
        foreach (registers[i]) retire_registers[registers[i]]++;
        foreach (outputs[i]) retire_outputs[outputs[i]]++;
      end else begin
        foreach (registers[i]) begin
          if (reported < NAMES_REPORTED) begin
            reported++;
            fail($sformatf("register %s is unknown at %0.1f ns%s", registers[i], $realtime,
                           isolated ? " while the slices are isolated" : ""));
          end else begin
            errors++;
          end
        end
        if (outputs.size() > 0 && reported < NAMES_REPORTED) begin
          reported++;
          fail($sformatf("outputs %s unknown at %0.1f ns%s", joined(outputs), $realtime,
                         isolated ? " while the slices are isolated" : ""));
        end else if (outputs.size() > 0) begin
          errors++;
        end
      end
    end
  end

  function automatic string counted(ref int cycles[string]);
    string names[$];
    foreach (cycles[name]) begin
      names.push_back($sformatf("%s (%0d)", name, cycles[name]));
    end
    return names.size() ? joined(names, names.size()) : "none";
  endfunction

  // ===================================================================
  // Core handshake
  // ===================================================================

  localparam int HOLD_CYCLES = 10000;

  // Request and ready of a core port as its slice sees them
  function automatic logic slice_valid(input int port);
    unique case (port / 2)
      0: return dut.u_slice_0.core_valid[port % 2];
      1: return dut.u_slice_1.core_valid[port % 2];
      2: return dut.u_slice_2.core_valid[port % 2];
      3: return dut.u_slice_3.core_valid[port % 2];
      4: return dut.u_slice_4.core_valid[port % 2];
      5: return dut.u_slice_5.core_valid[port % 2];
      6: return dut.u_slice_6.core_valid[port % 2];
      default: return dut.u_slice_7.core_valid[port % 2];
    endcase
  endfunction

  function automatic logic slice_ready(input int port);
    unique case (port / 2)
      0: return dut.u_slice_0.core_ready[port % 2];
      1: return dut.u_slice_1.core_ready[port % 2];
      2: return dut.u_slice_2.core_ready[port % 2];
      3: return dut.u_slice_3.core_ready[port % 2];
      4: return dut.u_slice_4.core_ready[port % 2];
      5: return dut.u_slice_5.core_ready[port % 2];
      6: return dut.u_slice_6.core_ready[port % 2];
      default: return dut.u_slice_7.core_ready[port % 2];
    endcase
  endfunction

  // A slice takes a core request in exactly the cycles in which the core
  // sees it accepted. The ports are read a quarter period after the
  // falling edge, once the harness has driven them.
  int handshake_reports = 0;

  always @(negedge clk) begin
    logic slice_taken;
    logic core_taken;
    #(CLOCK_NS / 4.0);
    if (monitor_on) begin
      for (int port = 0; port < 16; port++) begin
        slice_taken = slice_valid(port) & slice_ready(port);
        core_taken  = core_valid[port] & core_ready[port];
        if ((slice_taken === 1'b1) != (core_taken === 1'b1)) begin
          if (handshake_reports < NAMES_REPORTED) begin
            handshake_reports++;
            fail($sformatf("core port %0d at %0.1f ns: %s", port, $realtime,
                           slice_taken === 1'b1 ? "slice takes a request without core_ready"
                                                : "core_ready without the slice taking the request"));
          end else begin
            errors++;
          end
        end
      end
    end
  end

  // A core write raised once the sequencer has closed the port while its
  // slice still takes requests, which is the drain ahead of a power-down,
  // and held through OFF until the port opens after power-up.
  task automatic core_write_held(input int port, input int address);
    logic [63:0] data;
    realtime     raised;
    int          waited;

    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!(core_ready[port] === 1'b0 && slice_ready(port) === 1'b1) && waited < WAIT_CYCLES);
    if (!(core_ready[port] === 1'b0 && slice_ready(port) === 1'b1)) begin
      fail($sformatf("core port %0d was not seen closed while its slice was ready", port));
      return;
    end

    data                      = {$urandom(), $urandom()};
    raised                    = $realtime;
    core_we[port]             = 1'b1;
    core_addr[10*port +: 10]  = 10'(address);
    core_wdata[64*port +: 64] = data;
    core_be[8*port +: 8]      = 8'hFF;
    core_valid[port]          = 1'b1;

    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (core_ready[port] !== 1'b1 && waited < HOLD_CYCLES);
    if (core_ready[port] !== 1'b1) begin
      fail($sformatf("core write held on port %0d since %0.1f ns was not taken within %0d cycles", port, raised,
                     HOLD_CYCLES));
    end else begin
      note($sformatf("core write held on port %0d from %0.1f ns, taken at %0.1f ns", port, raised, $realtime));
    end
    @(negedge clk);
    core_valid[port] = 1'b0;
  endtask

  // ===================================================================
  // Phases
  // ===================================================================

  task automatic power_down();
    apb_write(PWR_CMD, 32'h1);
    wait_power_state(STATE_OFF);
    forget_lines();
    note($sformatf("power state OFF at %0.1f ns, rail %s", $realtime, rail_pkg::rail_on ? "on" : "off"));
  endtask

  task automatic power_up();
    apb_write(PWR_CMD, 32'h2);
    wait_power_state(STATE_ON);
    note($sformatf("power state ON at %0.1f ns", $realtime));
  endtask

  // Traffic while the slices are off is answered by the top alone
  task automatic traffic_while_off(input int line);
    logic [31:0] status;
    axi_write(6'd40, line, 4, SLVERR);
    axi_read(6'd41, line, 4, SLVERR);
    response_beat(line + 4, 6'd42, 1'b1);
    fence();
    if (core_ready !== 16'd0) begin
      fail($sformatf("core_ready is %04h while the slices are off", core_ready));
    end
  endtask

  // Beats of one tag, back to back, whose completion may carry an error
  task automatic response_stream(input int line, input logic [5:0] tag, input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      rsp_addr  = 10'(line + beat);
      rsp_data  = random_line();
      rsp_strb  = '1;
      rsp_tag   = tag;
      rsp_last  = beat == beats - 1;
      rsp_valid = 1'b1;
      `WAIT_HIGH(rsp_ready)
      line_known[line + beat] = 1'b0;
    end
    @(negedge clk);
    rsp_valid = 1'b0;
    rsp_last  = 1'b0;

    `WAIT_HIGH(rsp_done_valid)
    if (rsp_done_tag !== tag || $isunknown(rsp_done_err)) begin
      fail($sformatf("completion of tag %0d: tag %0d error %b", tag, rsp_done_tag, rsp_done_err));
    end
  endtask

  // The top's assertions are off from the loss until OFF, because the
  // specification lets the slice outputs be unknown until isolation and
  // the retirement then clears what they reached. The loss comes ten
  // cycles into the traffic, where both the W skid and the response skid
  // are popped in the cycle before the loss is seen, so that both pops
  // are taken back.
  task automatic loss_of_power_good(input int line, output bit cleared);
    logic [31:0] status;
    string       names[$];
    int          loss_cycles;

    fork
      axi_write(6'd50, line, 16, OKAY, 1'b1);
      axi_read(6'd51, line - 64, 16, OKAY, 1'b1);
      response_stream(line + 100, 6'd52, 12);
      begin
        repeat (10) @(negedge clk);
        #0.2;
        $assertoff(0, dut);
        rail_fault     = 1'b1;
        loss_time      = $realtime;
        in_loss_window = 1'b1;
        note($sformatf("power-good dropped at %0.1f ns, during a write burst, a read burst and a response stream",
                       loss_time));
      end
    join
    forget_lines();

    wait_power_state(STATE_OFF);
    @(negedge clk);
    retiring = 1'b0;
    note($sformatf("power state OFF at %0.1f ns", $realtime));

    // Window and retirement
    if (!loss_isolated) begin
      fail("the slices were not isolated after the loss of power-good");
    end else begin
      loss_cycles = $rtoi((isolation_time - loss_time) / CLOCK_NS + 0.999);
      note($sformatf("slices isolated %0d cycles after the loss (limit %0d)", loss_cycles, LOSS_LIMIT_CYCLES));
      if (loss_cycles > LOSS_LIMIT_CYCLES) begin
        fail($sformatf("isolation came %0d cycles after the loss, over the limit of %0d", loss_cycles,
                       LOSS_LIMIT_CYCLES));
      end
    end
    note($sformatf("window of %0d cycles, outputs unknown (cycles): %s", window_cycles, counted(window_outputs)));
    note($sformatf("window, %0d top registers unknown (cycles): %s", window_registers.size(),
                   counted(window_registers)));
    note($sformatf("retirement of %0d cycles, outputs unknown (cycles): %s", retire_cycles,
                   counted(retire_outputs)));
    note($sformatf("retirement, %0d top registers unknown (cycles): %s", retire_registers.size(),
                   counted(retire_registers)));

    void'(unknown_registers(names));
    cleared = names.size() == 0;
    if (!cleared) begin
      monitor_on = 1'b0;
      fail($sformatf("%0d registers still unknown in OFF after the retirement: %s", names.size(),
                     joined(names, names.size())));
    end else begin
      note("every register is known again in OFF, after the retirement");
      $asserton(0, dut);
    end

    apb_read(PWR_ERR, status);
    if (status[1] !== 1'b1) begin
      fail($sformatf("PWR_ERR 0x%08h does not report the loss", status));
    end
    apb_write(PWR_ERR, 32'h3);
  endtask

  // ===================================================================
  // Run
  // ===================================================================

  // +case=cycle runs a power-down and power-up, +case=loss a loss of
  // power-good in mid-traffic and a power-up after it.
  initial begin
    string run_case;
    bit    cleared;
    if (!$value$plusargs("case=%s", run_case)) begin
      run_case = "cycle";
    end
    forget_lines();
    note($sformatf("case %s, %0d top registers scanned every cycle", run_case, register_count()));

    repeat (4) @(negedge clk);
    monitor_on = 1'b1;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    @(negedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;

    // The clk side refuses APB transfers for 48 cycles after both resets
    repeat (10) @(negedge apb_clk);
    wait_power_state(STATE_ON);
    traffic_round(64);

    if (run_case == "cycle") begin
      fork
        core_write_held(5, 320);
      join_none
      power_down();
      traffic_while_off(256);
      repeat (300) @(negedge clk);
      power_up();
      wait fork;
      traffic_round(128);
      note($sformatf("traffic resumed after power-up with correct data at %0.1f ns", $realtime));
    end else if (run_case == "loss") begin
      loss_of_power_good(512, cleared);
      if (cleared) begin
        traffic_while_off(256);
        power_up();
        traffic_round(192);
        note($sformatf("traffic resumed after the loss with correct data at %0.1f ns", $realtime));
      end else begin
        note("the run ends, because power-up would start from unknown registers");
      end
    end else begin
      fail($sformatf("case '%s' is not known", run_case));
    end

    note($sformatf("%0d cycles checked, %0d with the slices isolated", checked_cycles, isolated_cycles));
    finish_check();
  end

  // Watchdog
  initial begin
    #(400000.0);
    fail("watchdog: the run did not end within 400 us");
    finish_check();
  end

endmodule
