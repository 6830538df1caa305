// =====================================================================
// gateway_tb_monitor.svh
// Handshake monitor, scoreboard calls and port invariants
// =====================================================================

  // ===================================================================
  // Expectations set by the running case
  // ===================================================================

  // Response expected for new bursts and tags
  expect_e phase_expect        = EXPECT_OKAY;

  // A fence acknowledge proves that covered writes landed
  bit      fence_confirms      = 1'b1;

  // Isolated: a fence is acknowledged in the next cycle
  bit      fence_next_cycle    = 1'b0;

  // Longest core read latency allowed for new reads
  int      core_bound          = 200;

  bit      monitor_on          = 1'b0;
  bit      expect_core_ready_low = 1'b0;
  bit      expect_accept_low   = 1'b0;
  bit      expect_outputs_low  = 1'b0;
  bit      expect_apb_ready_low = 1'b0;
  bit      stability_on        = 1'b1;
  bit      unknown_window      = 1'b0;
  bit      allow_early_release = 1'b0;

  // Core responses may still come from reads lost at a power-good loss
  bit      core_reads_abandoned = 1'b0;

  // ===================================================================
  // Counters for figures
  // ===================================================================

  int aw_count;
  int w_count;
  int ar_count;
  int r_count;
  int rsp_count;
  int rsp_lane_writes;
  int core_count;
  int core_extra_accesses;
  int w_stall_cycles;
  int rsp_stall_cycles;
  int fence_count;
  int ack_count;
  int first_rsp_edge;
  int rsp_edges[$];
  bit record_rsp_edges = 1'b0;
  logic [1:0] r_first_responses[$];
  bit record_r_responses = 1'b0;

  // ===================================================================
  // SRAM enables allowed by the accepted traffic
  // ===================================================================

  // A bank's SRAM is enabled only for a granted access, the write cycle of
  // a read-modify-write or a BIST operation (Scratchpad Gateway:
  // Specification, sections 3.5 and 7). Each accepted request adds the
  // enables it may cost to its bank, and the macros' own count must never
  // pass that sum. Requests that are later dropped or retired leave the sum
  // high, which the bound allows.
  int sram_allowed[SLICES][BANKS_PER_SLICE];
  bit sram_reported;

  initial begin
    foreach (sram_allowed[s, b]) begin
      sram_allowed[s][b] = 0;
    end
    sram_reported = 1'b0;
  end

  // Full strobes write once, partial ones read and write, none are dropped
  function automatic int write_enables(logic [7:0] strobe);
    if (strobe == 8'h00) begin
      return 0;
    end
    return strobe == 8'hFF ? 1 : 2;
  endfunction

  function automatic void allow_line_write(int line, logic [63:0] strobe);
    int bank;
    bank = bank_of_line(line);
    for (int s = 0; s < SLICES; s++) begin
      sram_allowed[s][bank] += write_enables(strobe[8*s +: 8]);
    end
  endfunction

  // The W beat's line, taken before the model counts the beat
  function automatic void allow_w_beat(logic [63:0] strobe);
    foreach (model.write_bursts[i]) begin
      if (model.write_bursts[i].beats_taken <= int'(model.write_bursts[i].length)) begin
        allow_line_write(burst_line(model.write_bursts[i].address, model.write_bursts[i].length,
                                    model.write_bursts[i].burst, model.write_bursts[i].beats_taken), strobe);
        return;
      end
    end
  endfunction

  // An unsupported burst may go anywhere, so it is allowed on every bank
  function automatic void allow_read_burst(logic [15:0] address, logic [7:0] length, logic [2:0] size,
                                           logic [1:0] burst);
    int bank;
    for (int beat = 0; beat <= int'(length); beat++) begin
      bank = bank_of_line(burst_line(address, length, burst, beat));
      for (int s = 0; s < SLICES; s++) begin
        if (burst_supported(burst, size, length)) begin
          sram_allowed[s][bank]++;
        end else begin
          for (int b = 0; b < BANKS_PER_SLICE; b++) begin
            sram_allowed[s][b]++;
          end
        end
      end
    end
  endfunction

  function automatic void allow_core(int port, logic write, logic [9:0] address, logic [7:0] enables);
    sram_allowed[port / 2][address[1:0]] += write && enables != 8'hFF ? 2 : 1;
  endfunction

  // A START that is refused leaves the sum high
  always @(posedge apb_clk) begin
    if (apb_psel && !apb_penable && apb_pwrite && apb_paddr == REG_BIST_CMD && apb_pwdata[0]) begin
      foreach (sram_allowed[s, b]) begin
        sram_allowed[s][b] += BIST_OPERATIONS_PER_BANK;
      end
    end
  end

  function automatic void check_sram_enables();
    if (sram_reported) begin
      return;
    end
    if (sram_fault_pkg::unplaced > 0) begin
      sram_reported = 1'b1;
      model.fail($sformatf("%0d SRAM enables on a macro outside every slice and bank", sram_fault_pkg::unplaced));
      return;
    end
    foreach (sram_allowed[s, b]) begin
      if (!sram_reported && sram_fault_pkg::enables[4 * s + b] > sram_allowed[s][b]) begin
        sram_reported = 1'b1;
        model.fail($sformatf("SRAM of slice %0d bank %0d enabled %0d times, the accepted traffic allows %0d",
                             s, b, sram_fault_pkg::enables[4 * s + b], sram_allowed[s][b]));
      end
    end
  endfunction

  // ===================================================================
  // Previous-edge state
  // ===================================================================

  logic         fence_req_prev;
  logic         fence_ack_prev;
  logic         bvalid_prev;
  logic [7:0]   b_payload_prev;
  logic         b_taken_prev;
  logic         rvalid_prev;
  logic [520:0] r_payload_prev;
  logic         r_taken_prev;
  logic         done_valid_prev;
  logic [6:0]   done_payload_prev;
  logic         done_taken_prev;
  logic         off_req_prev;
  bit           good_fell_since_request;
  int           edge_index;
  bit           x_reported;

  initial begin
    aw_count            = 0;
    w_count             = 0;
    ar_count            = 0;
    r_count             = 0;
    rsp_count           = 0;
    rsp_lane_writes     = 0;
    core_count          = 0;
    core_extra_accesses = 0;
    w_stall_cycles      = 0;
    rsp_stall_cycles    = 0;
    fence_count         = 0;
    ack_count           = 0;
    fence_req_prev      = 1'b0;
    fence_ack_prev      = 1'b0;
    bvalid_prev         = 1'b0;
    rvalid_prev         = 1'b0;
    done_valid_prev     = 1'b0;
    b_taken_prev        = 1'b0;
    r_taken_prev        = 1'b0;
    done_taken_prev     = 1'b0;
    off_req_prev        = 1'b0;
    good_fell_since_request = 1'b0;
    x_reported          = 1'b0;
  end

  function automatic bit w_mid_burst();
    foreach (model.write_bursts[i]) begin
      if (model.write_bursts[i].beats_taken <= int'(model.write_bursts[i].length)) begin
        return model.write_bursts[i].beats_taken > 0;
      end
    end
    return 1'b0;
  endfunction

  // ===================================================================
  // Monitor
  // ===================================================================

  // Requests are entered before responses, so a read accepted in the
  // cycle of a B may still return the older data.
  always @(posedge clk) begin : monitor
    edge_index = cycle;
    if (monitor_on && !finished) begin

      // AXI requests
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        aw_count++;
        model.aw_accepted(edge_index, s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst,
                          phase_expect);
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        w_count++;
        allow_w_beat(s_axi_wstrb);
        model.w_accepted(edge_index, s_axi_wdata, s_axi_wstrb, s_axi_wlast);
      end else if (s_axi_wvalid && w_mid_burst()) begin
        w_stall_cycles++;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        ar_count++;
        allow_read_burst(s_axi_araddr, s_axi_arlen, s_axi_arsize, s_axi_arburst);
        model.ar_accepted(edge_index, s_axi_arid, s_axi_araddr, s_axi_arlen, s_axi_arsize, s_axi_arburst,
                          phase_expect);
      end

      // Response stream
      if (rsp_valid && rsp_ready === 1'b1) begin
        rsp_count++;
        allow_line_write(int'(rsp_addr), rsp_strb);
        for (int s = 0; s < SLICES; s++) begin
          rsp_lane_writes += rsp_strb[8*s +: 8] != 8'h00;
        end
        if (record_rsp_edges) begin
          rsp_edges.push_back(edge_index);
        end
        model.rsp_accepted(edge_index, int'(rsp_addr), rsp_data, rsp_strb, int'(rsp_tag), rsp_last, phase_expect);
      end else if (rsp_valid && model.tags[rsp_tag].open && model.tags[rsp_tag].beats > 0) begin
        rsp_stall_cycles++;
      end

      // Core requests
      for (int p = 0; p < CORE_PORTS; p++) begin
        if (core_valid[p] && core_ready[p] === 1'b1) begin
          core_count++;
          allow_core(p, core_we[p], core_addr[10*p +: 10], core_be[8*p +: 8]);
          if (core_we[p] && core_be[8*p +: 8] != 8'hFF && core_be[8*p +: 8] != 8'h00) begin
            core_extra_accesses++;
          end
          model.core_accepted(edge_index, p, core_we[p], core_addr[10*p +: 10], core_wdata[64*p +: 64],
                              core_be[8*p +: 8], core_bound);
        end
      end

      // Fence request, counted from the cycle after an acknowledge
      if (fence_req && (!fence_req_prev || fence_ack_prev === 1'b1)) begin
        fence_count++;
        model.fence_raised(edge_index);
      end

      // AXI responses
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        model.b_accepted(edge_index, s_axi_bid, s_axi_bresp);
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        r_count++;
        if (record_r_responses && model.read_bursts.size() > 0 && model.read_bursts[0].beats_returned == 0) begin
          r_first_responses.push_back(s_axi_rresp);
        end
        model.r_accepted(edge_index, s_axi_rid, s_axi_rdata, s_axi_rresp, s_axi_rlast);
      end

      // Completions
      if (rsp_done_valid === 1'b1 && rsp_done_ready) begin
        model.done_accepted(edge_index, int'(rsp_done_tag), rsp_done_err);
        tag_busy[rsp_done_tag] = 1'b0;
      end

      // Core responses
      for (int p = 0; p < CORE_PORTS; p++) begin
        if (core_rsp_valid[p] === 1'b1) begin
          if (core_reads_abandoned) begin
            if (model.core_reads[p].size() > 0) begin
              void'(model.core_reads[p].pop_front());
            end
          end else begin
            model.core_response(edge_index, p, core_rdata[64*p +: 64]);
          end
        end
      end

      // Fence acknowledge
      if (fence_ack === 1'b1) begin
        ack_count++;
        if (fence_ack_prev === 1'b1) begin
          model.fail("fence_ack high for more than one cycle");
        end else if (!fence_req) begin
          model.fail("fence_ack while fence_req is low");
        end else begin
          if (model.fence_open && edge_index <= model.fence_edge) begin
            model.fail("fence_ack in the cycle of its request");
          end
          if (fence_next_cycle && model.fence_open && edge_index != model.fence_edge + 1) begin
            model.fail($sformatf("isolated fence acknowledged %0d cycles after the request, expected 1",
                                 edge_index - model.fence_edge));
          end
          model.fence_acked(edge_index, fence_confirms);
        end
      end

      check_outputs();
      check_sram_enables();
    end

    // Counting starts once the ports are up and stops while the monitor
    // is off, because a random start or a scan shift can enable a macro
    if (!monitor_on) begin
      sram_fault_pkg::counting = 1'b0;
    end

    // History for the next edge
    fence_req_prev    = fence_req;
    fence_ack_prev    = fence_ack;
    bvalid_prev       = s_axi_bvalid;
    b_payload_prev    = {s_axi_bid, s_axi_bresp};
    b_taken_prev      = s_axi_bvalid && s_axi_bready;
    rvalid_prev       = s_axi_rvalid;
    r_payload_prev    = {s_axi_rid, s_axi_rresp, s_axi_rlast, s_axi_rdata};
    r_taken_prev      = s_axi_rvalid && s_axi_rready;
    done_valid_prev   = rsp_done_valid;
    done_payload_prev = {rsp_done_tag, rsp_done_err};
    done_taken_prev   = rsp_done_valid && rsp_done_ready;

    if (monitor_on && edge_index > watchdog_cycles && !finished) begin
      model.fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      end_run();
    end
  end

  // ===================================================================
  // Output invariants
  // ===================================================================

  function automatic void check_outputs();
    logic [31:0] controls;
    controls = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, rsp_ready, rsp_done_valid,
                fence_ack, pwr_sw_off_req, core_ready[15:0], core_rsp_valid[6:0]};

    // No unknown control output
    if (!unknown_window && !x_reported
        && ($isunknown(controls) || $isunknown(core_rsp_valid) || $isunknown(core_ready))) begin
      x_reported = 1'b1;
      model.fail($sformatf("unknown control output: aw %b w %b b %b ar %b r %b rsp %b done %b ack %b req %b core %b rsp %b",
                           s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, rsp_ready,
                           rsp_done_valid, fence_ack, pwr_sw_off_req, core_ready, core_rsp_valid));
    end

    // Held responses keep their payload. They come from the top's own
    // registers, so the unknown window of the slice outputs does not apply.
    if (stability_on) begin
      if (bvalid_prev === 1'b1 && !b_taken_prev
          && (s_axi_bvalid !== 1'b1 || {s_axi_bid, s_axi_bresp} !== b_payload_prev)) begin
        model.fail("B withdrawn or changed before its transfer");
      end
      if (rvalid_prev === 1'b1 && !r_taken_prev
          && (s_axi_rvalid !== 1'b1 || {s_axi_rid, s_axi_rresp, s_axi_rlast, s_axi_rdata} !== r_payload_prev)) begin
        model.fail("R beat withdrawn or changed before its transfer");
      end
      if (done_valid_prev === 1'b1 && !done_taken_prev
          && (rsp_done_valid !== 1'b1 || {rsp_done_tag, rsp_done_err} !== done_payload_prev)) begin
        model.fail("completion withdrawn or changed before its transfer");
      end
    end

    if (expect_core_ready_low && core_ready !== '0) begin
      model.fail($sformatf("core_ready %h while the core ports must be held off", core_ready));
    end

    if (expect_accept_low && (s_axi_awready !== 1'b0 || s_axi_arready !== 1'b0 || core_ready !== '0)) begin
      model.fail($sformatf("new requests not held off: awready %b arready %b core_ready %h", s_axi_awready,
                           s_axi_arready, core_ready));
    end

    if (expect_outputs_low
        && ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, rsp_ready, rsp_done_valid,
             fence_ack, pwr_sw_off_req} !== '0 || core_ready !== '0 || core_rsp_valid !== '0)) begin
      model.fail($sformatf("output high in core reset: aw %b w %b b %b ar %b r %b rsp %b done %b ack %b req %b core %h rsp %h",
                           s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, rsp_ready,
                           rsp_done_valid, fence_ack, pwr_sw_off_req, core_ready, core_rsp_valid));
    end

    // The rail is requested off only with the slices isolated
    if (!unknown_window && pwr_sw_off_req === 1'b1 && core_ready !== '0) begin
      model.fail($sformatf("pwr_sw_off_req high while core_ready is %h", core_ready));
    end

    // Four-phase rail handshake
    if (pwr_sw_off_req === 1'b1 && off_req_prev !== 1'b1) begin
      good_fell_since_request = 1'b0;
    end
    if (pwr_sw_off_req === 1'b1 && pwr_sw_good === 1'b0) begin
      good_fell_since_request = 1'b1;
    end
    if (off_req_prev === 1'b1 && pwr_sw_off_req === 1'b0 && !good_fell_since_request && !allow_early_release
        && test_mode !== 1'b1) begin
      model.fail("pwr_sw_off_req lowered before power-good fell");
    end
    off_req_prev = pwr_sw_off_req;
  endfunction

  // Test mode keeps the rail on, checked on both clock edges
  always @(posedge clk or negedge clk) begin
    if (monitor_on && test_mode === 1'b1 && pwr_sw_off_req !== 1'b0) begin
      model.fail($sformatf("pwr_sw_off_req is %b with test_mode high", pwr_sw_off_req));
    end
  end

  // APB ready low during the APB reset
  always @(posedge apb_clk) begin
    if (monitor_on && expect_apb_ready_low && apb_pready !== 1'b0) begin
      model.fail("apb_pready high during the APB reset");
    end
  end

  // ===================================================================
  // Loss of power-good
  // ===================================================================

  // A case sets loss_watch just before it takes power-good away with the
  // slices up. Edges are numbered as the monitor samples them, so a
  // register that changes at edge N is seen at N + 1. The first
  // synchronizer flop never resolves late in simulation, so the
  // synchronized power-good falls at the second edge after the pin.
  bit    loss_watch         = 1'b0;
  bit    loss_active        = 1'b0;
  int    loss_edge;
  int    loss_off_edge;
  int    loss_open_fence;
  int    loss_open_fence_ack;
  int    loss_held_fence;
  int    loss_bad_edge;
  string loss_bad_what;
  int    loss_w_idle;
  int    loss_rsp_idle;

  logic  loss_good_prev     = 1'b1;
  logic  loss_req_prev      = 1'b0;
  logic  loss_ack_prev      = 1'b0;
  logic  loss_bvalid_prev   = 1'b0;
  logic  loss_bready_prev   = 1'b0;
  int    loss_fence_from    = -1;

  function automatic void loss_window_close(int off_edge, string how);
    loss_active   = 1'b0;
    loss_off_edge = off_edge;
    if (loss_bad_edge >= 0 && loss_bad_edge <= off_edge) begin
      model.fail($sformatf("loss of power-good at edge %0d: %s at edge %0d, before FAULT ends at edge %0d",
                           loss_edge, loss_bad_what, loss_bad_edge, off_edge));
    end
    $display("loss of power-good: synchronized low at edge %0d, ports checked to edge %0d (%s)", loss_edge,
             off_edge, how);
  endfunction

  always @(posedge clk) begin : loss_monitor
    int now;
    bit fence_starts;
    bit b_held;
    now          = cycle;
    fence_starts = fence_req === 1'b1 && (loss_req_prev !== 1'b1 || loss_ack_prev === 1'b1);
    b_held       = loss_bvalid_prev === 1'b1 && loss_bready_prev !== 1'b1;

    if (monitor_on && !finished) begin

      // First edge after the fall of the pin
      if (loss_watch && !loss_active && loss_good_prev === 1'b1 && pwr_sw_good === 1'b0) begin
        loss_watch          = 1'b0;
        loss_active         = 1'b1;
        loss_edge           = now + 1;
        loss_off_edge       = -1;
        loss_open_fence     = -1;
        loss_open_fence_ack = -1;
        loss_held_fence     = -1;
        loss_bad_edge       = -1;
        loss_w_idle         = 0;
        loss_rsp_idle       = 0;
      end

      // A fence first seen at the loss edge is not judged, because it
      // would count as open at that edge and as refused from it
      if (loss_active && now == loss_edge) begin
        if (loss_fence_from >= 0 && fence_ack !== 1'b1) begin
          loss_open_fence = loss_fence_from;
        end
      end else if (loss_active && now > loss_edge) begin
        loss_w_idle   += s_axi_wvalid !== 1'b1;
        loss_rsp_idle += rsp_valid !== 1'b1;

        // Ports held until FAULT ends
        if (loss_bad_edge < 0) begin
          if (s_axi_wready !== 1'b0) begin
            loss_bad_edge = now;
            loss_bad_what = $sformatf("s_axi_wready %b", s_axi_wready);
          end else if (rsp_ready !== 1'b0) begin
            loss_bad_edge = now;
            loss_bad_what = $sformatf("rsp_ready %b", rsp_ready);
          end else if (s_axi_bvalid !== 1'b0 && !b_held) begin
            loss_bad_edge = now;
            loss_bad_what = $sformatf("new B offered (bvalid %b, ID %0d, bresp %0d)", s_axi_bvalid, s_axi_bid,
                                      s_axi_bresp);
          end
        end

        // Fence open at the loss, acknowledged at the next edge
        if (loss_open_fence >= 0 && loss_open_fence_ack < 0) begin
          if (fence_ack === 1'b1) begin
            loss_open_fence_ack = now;
          end else if (now >= loss_edge + 2) begin
            loss_open_fence_ack = now;
            model.fail($sformatf("loss of power-good at edge %0d: fence raised at edge %0d not acknowledged at the next edge",
                                 loss_edge, loss_open_fence));
          end
        end

        // FAULT follows the loss edge and lasts at least two cycles, so
        // OFF is entered at loss_edge + 3 or later. A fence raised before
        // then is acknowledged at the edge after the one that enters OFF.
        if (fence_starts && loss_held_fence < 0 && now <= loss_edge + 3) begin
          loss_held_fence = now;
        end
        if (loss_held_fence >= 0 && now > loss_held_fence && fence_ack === 1'b1) begin
          if (now - 2 < loss_edge + 3) begin
            model.fail($sformatf("loss of power-good at edge %0d: fence raised at edge %0d acknowledged at edge %0d, before FAULT can end",
                                 loss_edge, loss_held_fence, now));
          end
          loss_window_close(now - 2, "OFF from the held fence");
        end else if (loss_held_fence < 0 && now >= loss_edge + 3) begin
          loss_window_close(loss_edge + 3, "shortest FAULT");
        end else if (now > loss_edge + 200) begin
          model.fail($sformatf("loss of power-good at edge %0d: fence raised at edge %0d not acknowledged", loss_edge,
                               loss_held_fence));
          loss_window_close(now, "fence never acknowledged");
        end
      end
    end

    // Open fence, as the monitor counts fences
    if (fence_ack === 1'b1) begin
      loss_fence_from = -1;
    end
    if (fence_starts) begin
      loss_fence_from = now;
    end

    loss_good_prev   = pwr_sw_good;
    loss_req_prev    = fence_req;
    loss_ack_prev    = fence_ack;
    loss_bvalid_prev = s_axi_bvalid;
    loss_bready_prev = s_axi_bready;
  end

  // ===================================================================
  // Responses judged when first offered
  // ===================================================================

  // A case names a B or completions to judge, with its rule. Each is
  // judged at the falling edge of the cycle in which it is first offered,
  // ahead of the model, which takes it at the transfer. Its load edge is
  // the rising edge before, numbered as the monitor numbers edges.
  int    watch_b_id         = -1;
  string watch_b_what;
  string watch_b_rule;
  bit    watch_b_seen;
  bit    watch_done_lost    = 1'b0;
  string watch_done_lost_what;
  string watch_done_lost_rule;
  bit    watch_done_clean[TAGS];
  string watch_done_clean_what;
  string watch_done_clean_rule;
  bit    b_offer_new        = 1'b1;
  bit    done_offer_new     = 1'b1;

  initial begin
    foreach (watch_done_clean[t]) begin
      watch_done_clean[t] = 1'b0;
    end
  end

  always @(posedge clk) begin
    b_offer_new    = !(s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1);
    done_offer_new = !(rsp_done_valid === 1'b1 && rsp_done_ready !== 1'b1);
  end

  always @(negedge clk) begin : offer_checks
    int load_edge;
    load_edge = cycle - 1;
    if (monitor_on && !finished) begin

      // SLVERR expected
      if (s_axi_bvalid === 1'b1 && b_offer_new && watch_b_id >= 0 && int'(s_axi_bid) == watch_b_id) begin
        watch_b_seen = 1'b1;
        if (s_axi_bresp !== RESP_SLVERR) begin
          model.fail($sformatf("%s: B (ID %0d, loaded at edge %0d) has bresp %0d, %s", watch_b_what, s_axi_bid,
                               load_edge, s_axi_bresp, watch_b_rule));
        end
      end

      // Error expected after a loss, or none for a clean tag
      if (rsp_done_valid === 1'b1 && done_offer_new) begin
        if (watch_done_lost && load_edge > loss_edge && rsp_done_err !== 1'b1) begin
          model.fail($sformatf("%s: completion of tag %0d loaded at edge %0d, loss at edge %0d, has rsp_done_err %b, %s",
                               watch_done_lost_what, rsp_done_tag, load_edge, loss_edge, rsp_done_err,
                               watch_done_lost_rule));
        end
        if (watch_done_clean[rsp_done_tag] && rsp_done_err !== 1'b0) begin
          model.fail($sformatf("%s: completion of tag %0d loaded at edge %0d has rsp_done_err %b, %s",
                               watch_done_clean_what, rsp_done_tag, load_edge, rsp_done_err,
                               watch_done_clean_rule));
        end
        watch_done_clean[rsp_done_tag] = 1'b0;
      end
    end
  end

  // ===================================================================
  // End of run
  // ===================================================================

  task automatic end_run();
    int enabled;
    int allowed;
    finished = 1'b1;
    enabled  = 0;
    allowed  = 0;
    foreach (sram_allowed[s, b]) begin
      enabled += sram_fault_pkg::enables[4 * s + b];
      allowed += sram_allowed[s][b];
    end
    $display("SRAM enables: %0d, allowed by the accepted traffic %0d", enabled, allowed);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", model.errors, model.first_error);
    end
    $finish;
  endtask
