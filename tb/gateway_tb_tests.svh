// =====================================================================
// gateway_tb_tests.svh
// Runs and their cases
// =====================================================================

  // ===================================================================
  // Address regions
  // ===================================================================

  // Lines written by each source, so that only the same-word cases meet
  localparam int AXI_BASE    = 0;
  localparam int STREAM_BASE = 256;
  localparam int CORE_BASE   = 512;
  localparam int SHARED_BASE = 768;
  localparam int REGION      = 256;

  int core_port_accepts[CORE_PORTS];
  int on_edge;
  int good_rise_edge;
  logic good_prev;
  int aw_accept_edge;
  int done_accept_edge[TAGS];

  always @(posedge clk) begin
    for (int p = 0; p < CORE_PORTS; p++) begin
      if (core_valid[p] && core_ready[p] === 1'b1) begin
        core_port_accepts[p]++;
      end
    end
    if (s_axi_awvalid && s_axi_awready === 1'b1) begin
      aw_accept_edge = cycle;
    end
    if (rsp_done_valid === 1'b1 && rsp_done_ready) begin
      done_accept_edge[rsp_done_tag] = cycle;
    end
    if (pwr_sw_good === 1'b1 && good_prev !== 1'b1) begin
      good_rise_edge = cycle;
    end
    good_prev = pwr_sw_good;
  end

  // ===================================================================
  // Figures
  // ===================================================================

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endfunction

  function automatic void figure_int(string name, int value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  // ===================================================================
  // Traffic generators
  // ===================================================================

  // Core pairs of write and read of one word on each port; the read
  // confirms the write for the model
  function automatic void core_pairs(int pairs, int base, int full_percent, int gap_max = 0);
    int address;
    logic [7:0] enables;
    for (int p = 0; p < CORE_PORTS; p++) begin
      for (int k = 0; k < pairs; k++) begin
        address = base + (p % 2) * (REGION / 2) + $urandom_range(REGION / 2 - 1);
        enables = $urandom_range(99) < full_percent ? 8'hFF : 8'($urandom());
        core_write(p, address, random_word(), enables, $urandom_range(gap_max));
        core_read(p, address, $urandom_range(gap_max));
      end
    end
  endfunction

  // Core requests that rotate through the banks, the two ports of a
  // slice on different banks in every cycle
  function automatic void core_rotating(int requests, int base, bit reads_only = 1'b0);
    int address;
    int bank;
    for (int p = 0; p < CORE_PORTS; p++) begin
      for (int k = 0; k < requests; k++) begin
        bank    = (k / 2 + 2 * (p % 2)) % BANKS_PER_SLICE;
        address = base + (p % 2) * (REGION / 2) + 4 * ((k / 8) % (REGION / 8)) + bank;
        if (reads_only || k % 2 == 1) begin
          core_read(p, address);
        end else begin
          core_write(p, address, random_word());
        end
      end
    end
  endfunction

  function automatic void axi_random_writes(int bursts, int base, int full_percent, int gap_max = 0);
    int beats;
    int line;
    for (int i = 0; i < bursts; i++) begin
      if ($urandom_range(3) == 0) begin
        beats = 2 << $urandom_range(3);
        line  = base + $urandom_range(REGION - 1);
        axi_write(line, beats, BURST_WRAP, full_percent, $urandom_range(gap_max));
      end else begin
        beats = $urandom_range(16, 1);
        line  = base + $urandom_range(REGION - beats);
        axi_write(line, beats, BURST_INCR, full_percent, $urandom_range(gap_max));
      end
    end
  endfunction

  function automatic void axi_random_reads(int bursts, int base, int gap_max = 0);
    int beats;
    int line;
    for (int i = 0; i < bursts; i++) begin
      if ($urandom_range(3) == 0) begin
        beats = 2 << $urandom_range(3);
        line  = base + $urandom_range(REGION - 1);
        axi_read(line, beats, BURST_WRAP, $urandom_range(gap_max));
      end else begin
        beats = $urandom_range(16, 1);
        line  = base + $urandom_range(REGION - beats);
        axi_read(line, beats, BURST_INCR, $urandom_range(gap_max));
      end
    end
  endfunction

  task automatic rsp_random_fetches(int fetches, int base, int full_percent, int gap_max = 0);
    int beats;
    for (int i = 0; i < fetches; i++) begin
      beats = $urandom_range(8, 1);
      rsp_fetch(base + $urandom_range(REGION - beats), beats, full_percent, $urandom_range(gap_max));
    end
  endtask

  // Read a whole region back over AXI
  task automatic axi_sweep(int base, int lines, string what);
    for (int line = base; line < base + lines; line += 16) begin
      axi_read(line, 16);
    end
    wait_idle(20 * lines + 200, what);
  endtask

  // ===================================================================
  // Resets and power
  // ===================================================================

  task automatic wait_for_on(int limit, string what);
    int start;
    start = cycle;
    while (core_ready === '0 || $isunknown(core_ready)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        model.fail($sformatf("%s: core ports not ready within %0d cycles", what, limit));
        return;
      end
    end
    on_edge = cycle;
    sram_fault_pkg::counting = monitor_on;
    expect_core_ready_low = 1'b0;
    fence_next_cycle      = 1'b0;
    phase_expect          = EXPECT_EITHER;
    wait_cycles(4);
    phase_expect          = EXPECT_OKAY;
    fence_confirms        = 1'b1;
  endtask

  // rst_n low for the given cycles, with accesses in the first cycle
  // after the internal reset ends
  int reset_release_edge;

  task automatic core_reset(int low_cycles, bit command_in_reset, bit offer_first);
    int tag;
    stability_on = 1'b0;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    @(posedge clk);
    @(posedge clk);
    abandon_clk = 1'b1;
    fence_req   = 1'b0;
    @(negedge clk);
    expect_outputs_low = 1'b1;
    model.core_reset();
    foreach (tag_busy[t]) begin
      tag_busy[t] = 1'b0;
    end
    @(posedge clk);
    abandon_clk = 1'b0;
    if (command_in_reset) begin
      apb_write(REG_PWR_CMD, PWR_CMD_DOWN, 1'b1);
    end
    wait_cycles(low_cycles);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    reset_release_edge = cycle;
    phase_expect = EXPECT_ERROR;
    fence_confirms = 1'b0;
    fence_next_cycle = 1'b1;
    if (offer_first) begin
      axi_write(SHARED_BASE, 1);
      axi_read(SHARED_BASE + 8, 2);
      take_tag(tag);
      rsp_beat(SHARED_BASE + 16, tag, 1'b1);
      for (int p = 0; p < CORE_PORTS; p++) begin
        core_read(p, CORE_BASE + p);
      end
    end
    @(negedge clk);
    expect_outputs_low = 1'b0;
    stability_on       = 1'b1;
    if (offer_first) begin
      fence_req = 1'b1;
      @(posedge clk);
      while (fence_ack !== 1'b1 && cycle - reset_release_edge < 20) @(posedge clk);
      @(negedge clk);
      fence_req = 1'b0;
    end
  endtask

  // Ports stay held off for the settle count and the slice reset
  task automatic check_power_up_time(int from_edge, int settle, string what);
    if (on_edge - from_edge < settle + SLICE_RESET_CYCLES) begin
      model.fail($sformatf("%s: core ports ready %0d cycles after power-good, before settle %0d and reset %0d",
                           what, on_edge - from_edge, settle, SLICE_RESET_CYCLES));
    end
    if (on_edge - from_edge > settle + 40) begin
      model.fail($sformatf("%s: core ports ready only %0d cycles after power-good (settle %0d)", what,
                           on_edge - from_edge, settle));
    end
  endtask

  task automatic power_down(string what);
    phase_expect = EXPECT_EITHER;
    apb_write(REG_PWR_CMD, PWR_CMD_DOWN);
    phase_expect = EXPECT_ERROR;
    wait_power_state(PWR_OFF, 40, what);
    wait_idle(400, what, 1'b0);
    model.power_off();
    expect_core_ready_low = 1'b1;
    fence_confirms        = 1'b0;
    fence_next_cycle      = 1'b1;
  endtask

  task automatic power_up(string what);
    expect_core_ready_low = 1'b0;
    phase_expect          = EXPECT_EITHER;
    apb_write(REG_PWR_CMD, PWR_CMD_UP);
    wait_for_on(3000, what);
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected, string what);
    apb_expect(address, expected, what);
  endtask

  // ===================================================================
  // Run: ports
  // ===================================================================

  task automatic test_ports();
    int tags[3];
    int accepted;
    $display("case ports/axi_incr, axi_wrap, b_r_backpressure");
    bready_percent     = 70;
    rready_percent     = 70;
    done_ready_percent = 60;
    axi_random_writes(24, AXI_BASE, 50, 3);
    for (int beats = 2; beats <= 16; beats *= 2) begin
      axi_write(AXI_BASE + 40 + beats, beats, BURST_WRAP, 80);
    end
    wait_idle(3000, "ports/axi_incr writes");
    axi_random_reads(24, AXI_BASE, 3);
    axi_random_writes(8, AXI_BASE, 50, 3);
    wait_idle(3000, "ports/axi_incr reads");

    $display("case ports/axi_region_end, axi_long");
    axi_write(LINES - 4, 8);
    axi_write(AXI_BASE + 100, 128, BURST_INCR, 90);
    wait_idle(1000, "ports/axi_long");
    axi_read(LINES - 4, 8);
    axi_read(AXI_BASE + 100, 128);
    wait_idle(1000, "ports/axi_long read");

    $display("case ports/w_before_aw");
    begin
      w_item_t beat_item;
      accepted = w_count;
      for (int beat = 0; beat < 4; beat++) begin
        beat_item.data   = random_line();
        beat_item.strobe = '1;
        beat_item.last   = beat == 3;
        beat_item.gap    = 0;
        w_queue.push_back(beat_item);
      end
      wait_cycles(12);
      if (w_count != accepted) begin
        model.fail("ports/w_before_aw: W beat accepted before its AW");
      end
      begin
        address_item_t address_item;
        address_item.id      = 6'($urandom());
        address_item.address = line_address(AXI_BASE + 200);
        address_item.length  = 8'd3;
        address_item.size    = 3'd6;
        address_item.burst   = BURST_INCR;
        address_item.gap     = 0;
        aw_queue.push_back(address_item);
      end
      wait_idle(200, "ports/w_before_aw");
      axi_read(AXI_BASE + 200, 4);
      wait_idle(200, "ports/w_before_aw read");
    end

    $display("case ports/burst_table_full");
    bready_percent = 0;
    for (int i = 0; i < 10; i++) begin
      axi_write(AXI_BASE + 8 * i, 1);
    end
    wait_cycles(80);
    if (model.open_writes() != WR_BURSTS) begin
      model.fail($sformatf("ports/burst_table_full: %0d write bursts in flight with B held, expected %0d",
                           model.open_writes(), WR_BURSTS));
    end
    bready_percent = 100;
    wait_idle(300, "ports/burst_table_full writes");
    rready_percent = 0;
    for (int i = 0; i < 10; i++) begin
      axi_read(AXI_BASE + 8 * i, 2);
    end
    wait_cycles(80);
    if (model.open_reads() != RD_BURSTS) begin
      model.fail($sformatf("ports/burst_table_full: %0d read bursts in flight with R held, expected %0d",
                           model.open_reads(), RD_BURSTS));
    end
    rready_percent = 60;
    wait_idle(400, "ports/burst_table_full reads");

    $display("case ports/core_all_ports");
    core_pairs(24, CORE_BASE, 50, 2);
    for (int p = 0; p < CORE_PORTS; p++) begin
      core_read(p, CORE_BASE + (p % 2) * (REGION / 2) + $urandom_range(REGION / 2 - 1));
    end
    wait_idle(3000, "ports/core_all_ports");

    $display("case ports/rsp_partial_line");
    rsp_fetch(STREAM_BASE + 10, 2);
    wait_idle(200, "ports/rsp_partial_line fill");
    begin
      int tag;
      take_tag(tag);
      rsp_beat(STREAM_BASE + 10, tag, 1'b0);
      rsp_beat(STREAM_BASE + 11, tag, 1'b1, 64'h0000_0000_FFFF_FFFF);
    end
    wait_idle(200, "ports/rsp_partial_line");
    axi_read(STREAM_BASE + 10, 2);
    wait_idle(200, "ports/rsp_partial_line read");

    $display("case ports/rsp_interleaved, rsp_empty_strobe");
    for (int i = 0; i < 3; i++) begin
      take_tag(tags[i]);
    end
    for (int beat = 0; beat < 4; beat++) begin
      for (int i = 0; i < 3; i++) begin
        rsp_beat(STREAM_BASE + 40 + 8 * i + beat, tags[i], beat == 3,
                 (i == 1 && beat == 1) ? 64'h0 : random_strobe(70));
      end
    end
    rsp_random_fetches(20, STREAM_BASE, 70, 2);
    wait_idle(2000, "ports/rsp_interleaved");
    done_ready_percent = 100;

    $display("case ports/single_byte_strobes");
    single_byte_strobes(STREAM_BASE + 128, CORE_BASE, AXI_BASE);

    $display("case ports/same_word");
    for (int i = 0; i < 8; i++) begin
      int tag;
      int line;
      line = SHARED_BASE + 4 * i + i % 4;
      axi_write(line, 1, BURST_INCR, 50);
      take_tag(tag);
      rsp_beat(line, tag, 1'b1, random_strobe(50));
      core_write(2 * (i % 8), line, random_word(), 8'($urandom()));
      core_write(2 * (i % 8) + 1, line, random_word(), 8'($urandom()));
    end
    wait_idle(400, "ports/same_word");
    fence(200, "ports/same_word");
    for (int i = 0; i < 8; i++) begin
      axi_read(SHARED_BASE + 4 * i + i % 4, 1);
      core_read(2 * (i % 8), SHARED_BASE + 4 * i + i % 4);
    end
    wait_idle(400, "ports/same_word read");

    $display("case ports/sweep");
    fence(200, "ports/sweep");
    axi_sweep(0, LINES, "ports/sweep");
  endtask

  // Response beats with one byte strobe, in every byte position and bank,
  // while both core ports of every slice write the same bank with partial
  // enables and single-beat AXI reads read it. With all four requesters
  // busy, the write buffer is still full when its head is written, and
  // every entry holds such a beat.
  task automatic single_byte_strobes(int base, int core_base, int read_base);
    logic [511:0] fill[32];
    logic [7:0]   enables;
    int           tag;
    int           line;

    take_tag(tag);
    for (int i = 0; i < 32; i++) begin
      fill[i] = random_line();
      rsp_beat_data(base + i, tag, i == 31, fill[i], '1);
    end
    wait_idle(400, "ports/single_byte_strobes fill");

    for (int bank = 0; bank < BANKS_PER_SLICE; bank++) begin
      for (int p = 0; p < CORE_PORTS; p++) begin
        for (int k = 0; k < 64; k++) begin
          enables = 8'($urandom_range(254, 1));
          core_write(p, core_base + 4 * (32 * (p % 2) + k % 32) + bank, random_word(), enables);
        end
      end
      for (int k = 0; k < 64; k++) begin
        axi_read(read_base + 4 * k + bank, 1);
      end
      for (int position = 0; position < 8; position++) begin
        take_tag(tag);
        for (int j = 0; j < 8; j++) begin
          line = 4 * j + bank;
          rsp_beat_data(base + line, tag, j == 7, ~fill[line], {8{8'(1 << position)}});
        end
      end
      wait_idle(2000, "ports/single_byte_strobes");
      fence(200, "ports/single_byte_strobes core writes");
    end

    axi_read(base, 16);
    axi_read(base + 16, 16);
    wait_idle(200, "ports/single_byte_strobes read");
  endtask

  // ===================================================================
  // Run: registers
  // ===================================================================

  task automatic axi_write_lasts(int line, int beats, int last_beat);
    address_item_t address_item;
    w_item_t       beat_item;
    address_item.id      = 6'($urandom());
    address_item.address = line_address(line);
    address_item.length  = 8'(beats - 1);
    address_item.size    = 3'd6;
    address_item.burst   = BURST_INCR;
    address_item.gap     = 0;
    aw_queue.push_back(address_item);
    for (int beat = 0; beat < beats; beat++) begin
      beat_item.data   = random_line();
      beat_item.strobe = '1;
      beat_item.last   = beat == last_beat;
      beat_item.gap    = 0;
      w_queue.push_back(beat_item);
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [11:0] unmapped[4] = '{12'h028, 12'h02C, 12'h100, 12'hFFC};

    $display("case registers/reset_values");
    check_register(REG_ID, ID_VALUE, "registers/reset_values");
    check_register(REG_PWR_CMD, 32'h0, "registers/reset_values");
    check_register(REG_PWR_STATUS, 32'h0000_0100 | PWR_ON, "registers/reset_values");
    check_register(REG_PWR_ERR, 32'h0, "registers/reset_values");
    check_register(REG_PWR_TIMEOUT, PWR_TIMEOUT_RESET, "registers/reset_values");
    check_register(REG_PWR_SETTLE, PWR_SETTLE_RESET, "registers/reset_values");
    check_register(REG_BIST_CMD, 32'h0, "registers/reset_values");
    check_register(REG_BIST_STATUS, 32'h0, "registers/reset_values");
    check_register(REG_BIST_FAIL, 32'h0, "registers/reset_values");
    check_register(REG_AXI_ERR, 32'h0, "registers/reset_values");
    check_register(12'h003, ID_VALUE, "registers/reset_values low address bits");

    $display("case registers/rw_strobes");
    apb_write(REG_PWR_TIMEOUT, 32'h1234_ABCD);
    check_register(REG_PWR_TIMEOUT, 32'h0000_ABCD, "registers/rw_strobes");
    apb_write(REG_PWR_TIMEOUT, 32'h0000_5500, 1'b0, 4'b0010);
    check_register(REG_PWR_TIMEOUT, 32'h0000_55CD, "registers/rw_strobes byte 1");
    apb_write(REG_PWR_TIMEOUT | 12'h002, 32'h0000_0011, 1'b0, 4'b0001);
    check_register(REG_PWR_TIMEOUT, 32'h0000_5511, "registers/rw_strobes low address bits");
    apb_write(REG_PWR_SETTLE, 32'h0000_0033, 1'b0, 4'b0000);
    check_register(REG_PWR_SETTLE, PWR_SETTLE_RESET, "registers/rw_strobes no strobe");
    apb_write(REG_PWR_SETTLE, 32'h0000_0021);
    check_register(REG_PWR_SETTLE, 32'h21, "registers/rw_strobes settle");
    apb_write(REG_PWR_ERR, 32'h3);
    check_register(REG_PWR_ERR, 32'h0, "registers/rw_strobes W1C of clear bits");

    $display("case registers/unmapped");
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, 1'b1);
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    check_register(REG_PWR_TIMEOUT, 32'h0000_5511, "registers/unmapped no effect");
    check_register(REG_PWR_SETTLE, 32'h21, "registers/unmapped no effect");
    apb_write(REG_PWR_TIMEOUT, PWR_TIMEOUT_RESET);
    apb_write(REG_PWR_SETTLE, PWR_SETTLE_RESET);

    $display("case registers/command_refused");
    apb_write(REG_PWR_CMD, 32'h0, 1'b1);
    apb_write(REG_PWR_CMD, 32'h3, 1'b1);
    apb_write(REG_PWR_CMD, PWR_CMD_UP, 1'b1);
    apb_write(REG_BIST_CMD, 32'h0);
    check_register(REG_PWR_STATUS, 32'h0000_0100 | PWR_ON, "registers/command_refused");
    check_register(REG_BIST_STATUS, 32'h0, "registers/command_refused");

    $display("case registers/slverr_bursts");
    for (int i = 0; i < 4; i++) begin
      axi_write(AXI_BASE + 16 * i, 16);
    end
    wait_idle(400, "registers/slverr_bursts fill");
    axi_write(AXI_BASE + 0, 4, BURST_FIXED);
    axi_write(AXI_BASE + 8, 3, 2'd3);
    axi_write(AXI_BASE + 16, 3, BURST_INCR, 100, 0, 3'd5);
    axi_write(AXI_BASE + 20, 2, BURST_INCR, 100, 0, 3'd7);
    axi_write(AXI_BASE + 24, 1, BURST_WRAP);
    axi_write(AXI_BASE + 28, 3, BURST_WRAP);
    axi_write(AXI_BASE + 32, 32, BURST_WRAP);
    axi_read(AXI_BASE + 0, 4, BURST_FIXED);
    axi_read(AXI_BASE + 8, 3, 2'd3);
    axi_read(AXI_BASE + 16, 3, BURST_INCR, 0, 3'd5);
    axi_read(AXI_BASE + 20, 2, BURST_INCR, 0, 3'd0);
    axi_read(AXI_BASE + 24, 1, BURST_WRAP);
    axi_read(AXI_BASE + 28, 5, BURST_WRAP);
    axi_read(AXI_BASE + 32, 32, BURST_WRAP);
    wait_idle(800, "registers/slverr_bursts");
    if (model.b_error_count != 7 || model.r_error_bursts != 7) begin
      model.fail($sformatf("registers/slverr_bursts: %0d B and %0d read bursts with SLVERR, expected 7 each",
                           model.b_error_count, model.r_error_bursts));
    end
    axi_sweep(AXI_BASE, 64, "registers/slverr_bursts untouched");
    check_register(REG_AXI_ERR, AXI_ERR_BURST, "registers/slverr_bursts AXI_ERR");

    // An SLVERR read waits in the read queue behind a long burst under R
    // back-pressure, with a good burst behind it. Seven rounds of three
    // bursts place the SLVERR burst once in every queue slot.
    $display("case registers/slverr_read_queued");
    begin
      int errors_before;
      errors_before  = model.r_error_bursts;
      rready_percent = 30;
      for (int i = 0; i < 7; i++) begin
        axi_read(AXI_BASE + 6 * i, 16);
        axi_read(AXI_BASE + 6 * i + 2, 2, BURST_FIXED);
        axi_read(AXI_BASE + 6 * i + 5, 4);
      end
      wait_idle(2000, "registers/slverr_read_queued");
      rready_percent = 100;
      if (model.r_error_bursts != errors_before + 7) begin
        model.fail($sformatf("registers/slverr_read_queued: %0d read bursts with SLVERR, expected 7",
                             model.r_error_bursts - errors_before));
      end
    end

    $display("case registers/wlast_mismatch");
    axi_write_lasts(AXI_BASE + 80, 4, 1);
    axi_write_lasts(AXI_BASE + 90, 2, -1);
    wait_idle(300, "registers/wlast_mismatch");
    axi_read(AXI_BASE + 80, 4);
    axi_read(AXI_BASE + 90, 2);
    wait_idle(300, "registers/wlast_mismatch read");
    check_register(REG_AXI_ERR, AXI_ERR_BURST | AXI_ERR_WLAST, "registers/wlast_mismatch AXI_ERR");
    apb_write(REG_AXI_ERR, AXI_ERR_WLAST);
    check_register(REG_AXI_ERR, AXI_ERR_BURST, "registers/wlast_mismatch W1C");
    apb_write(REG_AXI_ERR, AXI_ERR_BURST, 1'b0, 4'b0000);
    check_register(REG_AXI_ERR, AXI_ERR_BURST, "registers/wlast_mismatch W1C without strobe");
    apb_write(REG_AXI_ERR, AXI_ERR_BURST);
    check_register(REG_AXI_ERR, 32'h0, "registers/wlast_mismatch W1C");
  endtask

  // ===================================================================
  // Run: fence
  // ===================================================================

  // Wait for fence_ack at a rising edge, with fence_req driven by the case
  task automatic wait_fence_ack(int limit, string what);
    int start;
    start = cycle;
    @(posedge clk);
    while (fence_ack !== 1'b1) begin
      if (cycle - start > limit) begin
        model.fail($sformatf("%s: no fence_ack within %0d cycles", what, limit));
        return;
      end
      @(posedge clk);
    end
    fence_wait = cycle - start;
  endtask

  task automatic test_fence();
    int accepted;
    $display("case fence/fence_w_before_aw");
    begin
      w_item_t beat_item;
      address_item_t address_item;
      for (int beat = 0; beat < 4; beat++) begin
        beat_item.data   = random_line();
        beat_item.strobe = '1;
        beat_item.last   = beat == 3;
        beat_item.gap    = 0;
        w_queue.push_back(beat_item);
      end
      wait_cycles(6);
      fence(100, "fence/fence_w_before_aw without AW");
      address_item.id      = 6'($urandom());
      address_item.address = line_address(AXI_BASE + 8);
      address_item.length  = 8'd3;
      address_item.size    = 3'd6;
      address_item.burst   = BURST_INCR;
      address_item.gap     = 2;
      aw_queue.push_back(address_item);
      fence(100, "fence/fence_w_before_aw with AW after the fence");
      wait_idle(200, "fence/fence_w_before_aw");
    end

    $display("case fence/fence_after_burst");
    accepted = w_count;
    axi_write(AXI_BASE + 32, 16);
    while (w_count < accepted + 16) @(posedge clk);
    fence(200, "fence/fence_after_burst");
    for (int p = 0; p < CORE_PORTS; p++) begin
      for (int beat = 0; beat < 16; beat += 2) begin
        core_read(p, AXI_BASE + 32 + beat + p % 2);
      end
    end
    wait_idle(400, "fence/fence_after_burst reads");

    $display("case fence/fence_last_beat");
    axi_write(AXI_BASE + 64, 8);
    forever begin
      @(negedge clk);
      #(period_ns / 4.0);
      if (s_axi_wvalid && s_axi_wlast && s_axi_wready === 1'b1 && w_queue.size() == 0) begin
        break;
      end
    end
    fence_req = 1'b1;
    wait_fence_ack(300, "fence/fence_last_beat");
    @(negedge clk);
    fence_req = 1'b0;
    for (int p = 0; p < CORE_PORTS; p++) begin
      core_read(p, AXI_BASE + 64 + p % 2 + 2 * $urandom_range(3));
    end
    wait_idle(300, "fence/fence_last_beat");

    $display("case fence/fence_continuous");
    bready_percent = 80;
    axi_random_writes(40, AXI_BASE, 80);
    axi_random_reads(20, AXI_BASE);
    core_pairs(40, CORE_BASE, 60);
    rsp_random_fetches(40, STREAM_BASE, 80);
    for (int i = 0; i < 4; i++) begin
      wait_cycles(60);
      fence(300, "fence/fence_continuous");
      for (int p = 0; p < CORE_PORTS; p += 2) begin
        core_read(p, AXI_BASE + $urandom_range(REGION - 1));
      end
      axi_read(CORE_BASE + $urandom_range(REGION - 1), 1);
      axi_read(STREAM_BASE + $urandom_range(REGION - 1), 1);
    end
    wait_idle(3000, "fence/fence_continuous");
    bready_percent = 100;

    $display("case fence/fence_core_skid");
    for (int k = 0; k < 8; k++) begin
      core_write(0, CORE_BASE + 4 * k, random_word(), 8'h0F);
      core_read(1, CORE_BASE + 200 + 4 * k);
      axi_read(CORE_BASE + 100 + 4 * k, 1);
    end
    accepted = core_port_accepts[0];
    while (core_port_accepts[0] < accepted + 8) @(posedge clk);
    @(negedge clk);
    fence_req = 1'b1;
    if (core_ready[0] === 1'b1 && model.core_reads_open(1) == 0) begin
      $display("note: fence/fence_core_skid raised with core port 0 ready");
    end
    wait_fence_ack(300, "fence/fence_core_skid");
    @(negedge clk);
    fence_req = 1'b0;
    axi_read(CORE_BASE, 32);
    wait_idle(400, "fence/fence_core_skid");

    $display("case fence/fence_back_to_back");
    axi_write(AXI_BASE + 120, 8);
    @(negedge clk);
    fence_req = 1'b1;
    wait_fence_ack(300, "fence/fence_back_to_back first");
    axi_write(AXI_BASE + 140, 8);
    @(posedge clk);
    wait_fence_ack(300, "fence/fence_back_to_back second, fence_req held high");
    @(negedge clk);
    fence_req = 1'b0;
    for (int p = 0; p < CORE_PORTS; p++) begin
      core_read(p, AXI_BASE + 120 + p % 2);
    end
    wait_idle(400, "fence/fence_back_to_back");
    if (ack_count < fence_count) begin
      model.fail("fence/fence_back_to_back: a fence was not acknowledged");
    end

    $display("case fence/tag_after_fence");
    begin
      int tag;
      take_tag(tag);
      accepted = rsp_count;
      rsp_beat(STREAM_BASE + 60, tag, 1'b0);
      rsp_beat(STREAM_BASE + 61, tag, 1'b0);
      while (rsp_count < accepted + 2) @(posedge clk);
      fence(200, "fence/tag_after_fence");
      for (int p = 0; p < CORE_PORTS; p++) begin
        core_read(p, STREAM_BASE + 60 + p % 2);
      end
      rsp_beat(STREAM_BASE + 62, tag, 1'b1, '1, 20);
      wait_idle(400, "fence/tag_after_fence");
      axi_read(STREAM_BASE + 60, 3);
      wait_idle(200, "fence/tag_after_fence read");
    end
  endtask

  // ===================================================================
  // Run: stalls
  // ===================================================================

  // Both core ports of every slice and a gateway read stream keep bank 0
  // busy, so its write buffers drain slower than a beat stream fills them
  task automatic bank_zero_load(logic [7:0] enables);
    for (int p = 0; p < CORE_PORTS; p++) begin
      for (int k = 0; k < 120; k++) begin
        core_write(p, CORE_BASE + (p % 2) * (REGION / 2) + 4 * (k % 32), random_word(), enables);
      end
      for (int k = 0; k < 32; k++) begin
        core_read(p, CORE_BASE + (p % 2) * (REGION / 2) + 4 * k);
      end
    end
    for (int i = 0; i < 60; i++) begin
      axi_read(SHARED_BASE + 4 * (i % 64), 1);
    end
  endtask

  task automatic test_stalls();
    int  stalls;
    int  last_beat_edge;
    $display("case stalls/w_stall");
    bank_zero_load(8'h0F);
    stalls = w_stall_cycles;
    for (int i = 0; i < 12; i++) begin
      axi_write(AXI_BASE + 16 * i, 16);
    end
    wait_idle(4000, "stalls/w_stall");
    $display("W stall cycles in mid-burst: %0d", w_stall_cycles - stalls);
    if (w_stall_cycles == stalls) begin
      model.fail("stalls/w_stall: W never stalled in mid-burst, the case did not run");
    end
    axi_sweep(AXI_BASE, 192, "stalls/w_stall read");

    $display("case stalls/rsp_stall");
    bank_zero_load(8'hF0);
    stalls = rsp_stall_cycles;
    for (int i = 0; i < 12; i++) begin
      rsp_fetch(STREAM_BASE + 16 * i, 16);
    end
    wait_idle(4000, "stalls/rsp_stall");
    $display("response stalls in mid-tag: %0d", rsp_stall_cycles - stalls);
    if (rsp_stall_cycles == stalls) begin
      model.fail("stalls/rsp_stall: the stream never stalled in mid-tag, the case did not run");
    end
    axi_sweep(STREAM_BASE, 192, "stalls/rsp_stall read");

    $display("case stalls/single_bank_reads");
    model.clear_statistics();
    for (int i = 0; i < 160; i++) begin
      axi_read(AXI_BASE + 4 * (i % 64), 1);
    end
    fork
      begin
        int start;
        start = cycle;
        while (cycle - start < 700) begin
          @(negedge clk);
          for (int p = 0; p < CORE_PORTS; p++) begin
            if (!core_valid[p] && core_queue[p].size() == 0 && model.core_reads_open(p) == 0) begin
              core_bound = CORE_READ_CONFLICT_LIMIT;
              core_read(p, CORE_BASE + 4 * $urandom_range(REGION / 4 - 1));
            end
          end
        end
      end
      begin
        int accepted;
        wait_cycles(100);
        accepted = w_count;
        axi_write(AXI_BASE + 100, 16);
        while (w_count < accepted + 16) @(posedge clk);
        last_beat_edge = cycle;
        fence(250, "stalls/single_bank_reads fence");
        $display("fence wait under the read stream: %0d cycles", fence_wait);
      end
    join
    core_bound = 200;
    wait_idle(1000, "stalls/single_bank_reads");
    $display("longest core read wait %0d cycles, longest B wait %0d cycles, longest fence wait %0d cycles",
             model.core_latency_max, model.b_wait_max, model.fence_wait_max);
    if (model.b_wait_max > 250) begin
      model.fail($sformatf("stalls/single_bank_reads: B came %0d cycles after the last beat", model.b_wait_max));
    end
    axi_read(AXI_BASE + 100, 16);
    wait_idle(200, "stalls/single_bank_reads read");
  endtask

  // ===================================================================
  // Run: power_cycle
  // ===================================================================

  task automatic test_power_cycle();
    power_state_e state;
    logic [31:0]  status;
    int           good_edge;

    $display("case power_cycle/down_up traffic before");
    axi_random_writes(10, AXI_BASE, 80);
    core_pairs(6, CORE_BASE, 80);
    rsp_random_fetches(6, STREAM_BASE, 80);
    wait_idle(1500, "power_cycle/down_up traffic");

    $display("case power_cycle/down_write_open, down_ar_last, down_core_read_held");
    begin
      address_item_t address_item;
      w_item_t       beat_item;
      int            accepted;
      address_item.id      = 6'd33;
      address_item.address = line_address(AXI_BASE + 160);
      address_item.length  = 8'd15;
      address_item.size    = 3'd6;
      address_item.burst   = BURST_INCR;
      address_item.gap     = 0;
      accepted = w_count;
      aw_queue.push_back(address_item);
      for (int beat = 0; beat < 4; beat++) begin
        beat_item.data   = random_line();
        beat_item.strobe = '1;
        beat_item.last   = 1'b0;
        beat_item.gap    = 0;
        w_queue.push_back(beat_item);
      end
      while (w_count < accepted + 4) @(posedge clk);
      for (int i = 0; i < 200; i++) begin
        axi_read(AXI_BASE + (i % 64), 1, BURST_INCR, 1);
      end
      for (int p = 0; p < CORE_PORTS; p++) begin
        for (int k = 0; k < 4; k++) begin
          core_read(p, CORE_BASE + k, 4);
        end
      end
      record_r_responses = 1'b1;
      r_first_responses.delete();
      wait_cycles(10);
      power_down_with_open_burst();
      record_r_responses = 1'b0;
    end

    $display("case power_cycle/isolated");
    check_register(REG_PWR_STATUS, (32'h1 << PWR_STATUS_ISO_BIT) | PWR_OFF, "power_cycle/isolated status");
    axi_write(AXI_BASE, 4);
    axi_read(AXI_BASE, 4);
    rsp_fetch(STREAM_BASE, 3);
    wait_idle(300, "power_cycle/isolated", 1'b0);
    fence(4, "power_cycle/isolated fence");
    apb_write(REG_BIST_CMD, BIST_START, 1'b1);
    apb_write(REG_PWR_CMD, PWR_CMD_DOWN, 1'b1);
    check_register(REG_PWR_STATUS, (32'h1 << PWR_STATUS_ISO_BIT) | PWR_OFF, "power_cycle/isolated status");

    $display("case power_cycle/down_up power-up");
    expect_core_ready_low = 1'b0;
    phase_expect = EXPECT_EITHER;
    apb_write(REG_PWR_CMD, PWR_CMD_UP);
    wait_for_on(3000, "power_cycle/down_up");
    check_power_up_time(good_rise_edge, int'(PWR_SETTLE_RESET), "power_cycle/down_up");
    wait_idle(2000, "power_cycle/down_core_read_held after power-up");
    axi_random_writes(8, AXI_BASE, 80);
    core_pairs(6, CORE_BASE, 80);
    wait_idle(1500, "power_cycle/down_up traffic after");
    axi_sweep(AXI_BASE, 64, "power_cycle/down_up read");

    $display("case power_cycle/slow_regulator");
    regulator_drop_ns = 400.0;
    phase_expect = EXPECT_EITHER;
    apb_write(REG_PWR_CMD, PWR_CMD_DOWN);
    phase_expect = EXPECT_ERROR;
    expect_core_ready_low = 1'b1;
    apb_write(REG_PWR_CMD, PWR_CMD_UP, 1'b1);
    read_power_state(state, status);
    if (state != PWR_DOWN || !status[PWR_STATUS_GOOD_BIT]) begin
      model.fail($sformatf("power_cycle/slow_regulator: PWR_STATUS %08h while the rail is still up", status));
    end
    if (pwr_sw_good === 1'b1) begin
      apb_write(REG_PWR_CMD, PWR_CMD_UP, 1'b1);
    end
    wait (pwr_sw_good === 1'b0);
    wait_power_state(PWR_OFF, 20, "power_cycle/slow_regulator");
    model.power_off();
    regulator_drop_ns = 30.0;
    power_up("power_cycle/slow_regulator");
    check_power_up_time(good_rise_edge, int'(PWR_SETTLE_RESET), "power_cycle/slow_regulator");

    $display("case power_cycle/timeouts");
    apb_write(REG_PWR_TIMEOUT, 32'd200);
    allow_early_release = 1'b1;
    regulator_stuck_on  = 1'b1;
    phase_expect = EXPECT_EITHER;
    apb_write(REG_PWR_CMD, PWR_CMD_DOWN);
    phase_expect = EXPECT_ERROR;
    expect_core_ready_low = 1'b1;
    wait_power_state(PWR_OFF, 20, "power_cycle/timeouts down");
    check_register(REG_PWR_ERR, PWR_ERR_TIMEOUT, "power_cycle/timeouts down");
    apb_write(REG_PWR_ERR, PWR_ERR_TIMEOUT);
    check_register(REG_PWR_ERR, 32'h0, "power_cycle/timeouts W1C");
    regulator_stuck_on = 1'b0;
    model.power_off();
    power_up("power_cycle/timeouts up after down timeout");
    allow_early_release = 1'b0;

    power_down("power_cycle/timeouts second down");
    regulator_stuck_off = 1'b1;
    expect_core_ready_low = 1'b1;
    apb_write(REG_PWR_CMD, PWR_CMD_UP);
    wait_cycles(260);
    wait_power_state(PWR_OFF, 20, "power_cycle/timeouts up");
    check_register(REG_PWR_ERR, PWR_ERR_TIMEOUT, "power_cycle/timeouts up");
    if (pwr_sw_off_req !== 1'b1) begin
      model.fail("power_cycle/timeouts: request not raised again after the power-up timeout");
    end
    apb_write(REG_PWR_ERR, PWR_ERR_TIMEOUT);
    regulator_stuck_off = 1'b0;
    power_up("power_cycle/timeouts final");
    apb_write(REG_PWR_TIMEOUT, PWR_TIMEOUT_RESET);
    axi_random_writes(4, AXI_BASE, 100);
    wait_idle(400, "power_cycle/timeouts traffic");
    axi_sweep(AXI_BASE, 32, "power_cycle/timeouts read");

    drain_open_tag_case();
  endtask

  // AR stream and core reads run across the command; the open write
  // burst takes its last 12 beats after it
  task automatic power_down_with_open_burst();
    w_item_t beat_item;
    int      okay_reads;
    int      error_reads;
    bit      error_seen;
    phase_expect = EXPECT_EITHER;
    apb_write(REG_PWR_CMD, PWR_CMD_DOWN);
    phase_expect = EXPECT_ERROR;
    for (int beat = 4; beat < 16; beat++) begin
      beat_item.data   = random_line();
      beat_item.strobe = '1;
      beat_item.last   = beat == 15;
      beat_item.gap    = 3;
      w_queue.push_back(beat_item);
    end
    wait_power_state(PWR_OFF, 40, "power_cycle/down_write_open");
    expect_core_ready_low = 1'b1;
    while (ar_queue.size() > 0 || s_axi_arvalid || model.open_reads() > 0) @(posedge clk);
    okay_reads  = 0;
    error_reads = 0;
    error_seen  = 1'b0;
    foreach (r_first_responses[i]) begin
      if (r_first_responses[i] == RESP_OKAY) begin
        okay_reads++;
        if (error_seen) begin
          model.fail("power_cycle/down_ar_last: OKAY read after an SLVERR read of the power-down");
        end
      end else begin
        error_reads++;
        error_seen = 1'b1;
      end
    end
    $display("reads across the power-down: %0d OKAY then %0d SLVERR", okay_reads, error_reads);
    if (okay_reads == 0 || error_reads == 0) begin
      model.fail("power_cycle/down_ar_last: the read stream did not cross the command");
    end
    if (model.b_error_count != 0) begin
      model.fail("power_cycle/down_write_open: the open burst ended with SLVERR");
    end
    model.power_off();
    fence_confirms   = 1'b0;
    fence_next_cycle = 1'b1;
  endtask

  // ===================================================================
  // Run: power_loss
  // ===================================================================

  real bank_rate[BANKS_PER_SLICE];

  task automatic measure_single_bank(int bank, output real rate);
    int tag;
    int limit;
    rsp_edges.delete();
    record_rsp_edges = 1'b1;
    take_tag(tag);
    for (int k = 0; k < 52; k++) begin
      rsp_beat(STREAM_BASE + 4 * k + bank, tag, k == 51);
    end
    limit = cycle + 400;
    while (rsp_edges.size() < 52 && cycle < limit) @(posedge clk);
    record_rsp_edges = 1'b0;
    if (rsp_edges.size() < 52) begin
      model.fail($sformatf("single-bank stream on bank %0d: %0d of 52 beats accepted", bank, rsp_edges.size()));
      rate = 0.0;
    end else begin
      rate = real'(WB_DEPTH * 7) / real'(rsp_edges[8 + WB_DEPTH * 7] - rsp_edges[8]);
    end
    wait_idle(300, "single-bank stream");
  endtask

  task automatic power_loss(string what);
    loss_watch            = 1'b1;
    rail_fault            = 1'b1;
    wait (pwr_sw_good == 1'b0);
    model.power_fault();
    core_reads_abandoned  = 1'b1;
    unknown_window        = 1'b1;
    phase_expect          = EXPECT_EITHER;
    fence_confirms        = 1'b0;
    wait_cycles(UNKNOWN_WINDOW_CYCLES + 3);
    unknown_window        = 1'b0;
    expect_core_ready_low = 1'b1;
    phase_expect          = EXPECT_ERROR;
    foreach (model.core_reads[p]) begin
      model.core_reads[p].delete();
    end
    core_reads_abandoned  = 1'b0;
  endtask

  task automatic test_power_loss();
    real rate;
    int  good_edge;

    $display("case power_loss/loss_credits before");
    for (int bank = 0; bank < BANKS_PER_SLICE; bank++) begin
      measure_single_bank(bank, bank_rate[bank]);
      $display("single-bank rate on bank %0d before the loss: %0.3f", bank, bank_rate[bank]);
    end

    $display("case power_loss/loss_mid_burst");
    rready_percent = 30;
    for (int i = 0; i < 3; i++) begin
      axi_write(AXI_BASE + 20 * i, 16);
    end
    foreach (w_queue[i]) begin
      w_queue[i].gap = 2;
    end
    for (int i = 0; i < 4; i++) begin
      axi_read(AXI_BASE + 100 + 10 * i, 8);
    end
    for (int i = 0; i < 3; i++) begin
      rsp_fetch(STREAM_BASE + 100 + 10 * i, 8, 100, 0);
    end
    foreach (rsp_queue[i]) begin
      rsp_queue[i].gap = 3;
    end
    core_pairs(20, CORE_BASE, 70);
    wait_cycles(30);
    fork
      begin
        @(negedge clk);
        fence_req = 1'b1;
        wait_fence_ack(400, "power_loss/loss_mid_burst fence");
        @(negedge clk);
        fence_req = 1'b0;
      end
      begin
        rready_percent = 0;
        wait_cycles(3);
        #(period_ns * 0.41);
        power_loss("power_loss/loss_mid_burst");
      end
    join
    if (s_axi_rvalid !== 1'b1) begin
      $display("note: power_loss/loss_mid_burst: no R beat on offer after the loss");
    end
    rready_percent = 100;
    for (int p = 0; p < CORE_PORTS; p++) begin
      core_queue[p].delete();
    end
    wait_idle(800, "power_loss/loss_mid_burst retire", 1'b0);
    $display("retired: %0d B with SLVERR, %0d read bursts with SLVERR, %0d completions with error",
             model.b_error_count, model.r_error_bursts, model.done_error_count);
    wait_power_state(PWR_OFF, 20, "power_loss/loss_mid_burst");
    check_register(REG_PWR_ERR, PWR_ERR_LOSS, "power_loss/loss_mid_burst PWR_ERR");
    apb_write(REG_PWR_ERR, PWR_ERR_LOSS);
    check_register(REG_PWR_ERR, 32'h0, "power_loss/loss_mid_burst W1C");
    model.power_off();
    fence_next_cycle = 1'b1;
    axi_write(AXI_BASE, 2);
    rsp_fetch(STREAM_BASE, 2);
    wait_idle(200, "power_loss/loss_mid_burst isolated", 1'b0);
    fence(4, "power_loss/loss_mid_burst isolated fence");

    $display("case power_loss/loss_credits after");
    power_up("power_loss/loss_credits");
    for (int bank = 0; bank < BANKS_PER_SLICE; bank++) begin
      measure_single_bank(bank, rate);
      $display("single-bank rate on bank %0d after the loss: %0.3f", bank, rate);
      if (rate < bank_rate[bank] - 0.01 || rate < SINGLE_BANK_BEATS_PER_CYCLE - 0.01) begin
        model.fail($sformatf("power_loss/loss_credits: bank %0d runs at %0.3f after the loss, %0.3f before", bank,
                             rate, bank_rate[bank]));
      end
    end

    $display("case power_loss/after_loss");
    axi_random_writes(10, AXI_BASE, 80);
    rsp_random_fetches(6, STREAM_BASE, 80);
    core_pairs(8, CORE_BASE, 80);
    wait_cycles(20);
    fence(300, "power_loss/after_loss");
    wait_idle(1500, "power_loss/after_loss");
    axi_sweep(AXI_BASE, 64, "power_loss/after_loss read");

    $display("case power_loss/loss_in_drain");
    begin
      int accepted;
      accepted = w_count;
      axi_write(AXI_BASE + 40, 16);
      foreach (w_queue[i]) begin
        w_queue[i].gap = 15;
      end
      while (w_count < accepted + 2) @(posedge clk);
      phase_expect = EXPECT_EITHER;
      apb_write(REG_PWR_CMD, PWR_CMD_DOWN);
      phase_expect = EXPECT_ERROR;
      check_register(REG_PWR_STATUS, 32'h0000_0100 | PWR_DRAIN, "power_loss/loss_in_drain status");
      power_loss("power_loss/loss_in_drain");
      wait_idle(600, "power_loss/loss_in_drain retire");
      wait_power_state(PWR_OFF, 20, "power_loss/loss_in_drain");
      check_register(REG_PWR_ERR, PWR_ERR_LOSS, "power_loss/loss_in_drain PWR_ERR");
      apb_write(REG_PWR_ERR, PWR_ERR_LOSS);
      model.power_off();
      fence_next_cycle = 1'b1;
      power_up("power_loss/loss_in_drain");
      axi_random_writes(4, AXI_BASE, 100);
      wait_cycles(10);
      fence(300, "power_loss/loss_in_drain after");
      wait_idle(600, "power_loss/loss_in_drain after");
      axi_sweep(AXI_BASE, 32, "power_loss/loss_in_drain read");
    end

    $display("case power_loss/loss_in_up_reset");
    power_down("power_loss/loss_in_up_reset");
    phase_expect = EXPECT_ERROR;
    apb_write(REG_PWR_CMD, PWR_CMD_UP);
    wait (pwr_sw_good === 1'b1);
    @(posedge clk);
    good_edge = good_rise_edge;
    while (cycle - good_edge < int'(PWR_SETTLE_RESET) + 2) begin
      @(posedge clk);
    end
    axi_write(AXI_BASE, 64);
    rsp_fetch(STREAM_BASE, 32);
    while (cycle - good_edge < int'(PWR_SETTLE_RESET) + SLICE_RESET_CYCLES / 2 + 2) begin
      @(posedge clk);
    end
    if (core_ready !== '0) begin
      model.fail("power_loss/loss_in_up_reset: ports ready before the end of UP_RESET");
    end
    loss_watch = 1'b1;
    rail_fault = 1'b1;
    wait (pwr_sw_good === 1'b0);
    wait_cycles(UNKNOWN_WINDOW_CYCLES + 3);
    expect_core_ready_low = 1'b1;
    if (loss_w_idle != 0 || loss_rsp_idle != 0) begin
      model.fail("power_loss/loss_in_up_reset: W beats or response beats not offered across the loss");
    end
    wait_idle(600, "power_loss/loss_in_up_reset retire", 1'b0);
    wait_power_state(PWR_OFF, 20, "power_loss/loss_in_up_reset");
    check_register(REG_PWR_ERR, PWR_ERR_LOSS, "power_loss/loss_in_up_reset PWR_ERR");
    apb_write(REG_PWR_ERR, PWR_ERR_LOSS);
    power_up("power_loss/loss_in_up_reset");
    axi_random_writes(4, AXI_BASE, 100);
    wait_idle(400, "power_loss/loss_in_up_reset traffic");
    axi_sweep(AXI_BASE, 32, "power_loss/loss_in_up_reset read");

    $display("case power_loss/loss_glitch");
    axi_random_writes(4, AXI_BASE, 100);
    core_pairs(4, CORE_BASE, 100);
    wait_cycles(8);
    model.power_fault();
    core_reads_abandoned = 1'b1;
    unknown_window       = 1'b1;
    phase_expect         = EXPECT_EITHER;
    fence_confirms       = 1'b0;
    loss_watch           = 1'b1;
    good_glitch          = 1'b1;
    #(8.0);
    good_glitch          = 1'b0;
    wait_cycles(UNKNOWN_WINDOW_CYCLES + 3);
    unknown_window        = 1'b0;
    expect_core_ready_low = 1'b1;
    phase_expect          = EXPECT_ERROR;
    foreach (model.core_reads[p]) begin
      model.core_reads[p].delete();
    end
    core_reads_abandoned = 1'b0;
    for (int p = 0; p < CORE_PORTS; p++) begin
      core_queue[p].delete();
    end
    wait_idle(600, "power_loss/loss_glitch retire", 1'b0);
    wait_power_state(PWR_OFF, 20, "power_loss/loss_glitch");
    check_register(REG_PWR_ERR, PWR_ERR_LOSS, "power_loss/loss_glitch PWR_ERR");
    apb_write(REG_PWR_ERR, PWR_ERR_LOSS);
    model.power_off();
    fence_next_cycle = 1'b1;
    power_up("power_loss/loss_glitch");
    wait_idle(400, "power_loss/loss_glitch held core requests", 1'b1);
    axi_random_writes(4, AXI_BASE, 100);
    wait_idle(400, "power_loss/loss_glitch traffic");
    axi_sweep(AXI_BASE, 32, "power_loss/loss_glitch read");

    $display("case power_loss/settle_glitch");
    power_down("power_loss/settle_glitch");
    expect_core_ready_low = 1'b0;
    phase_expect = EXPECT_EITHER;
    apb_write(REG_PWR_CMD, PWR_CMD_UP);
    wait (pwr_sw_good == 1'b1);
    wait_cycles(30);
    good_glitch = 1'b1;
    #(12.0);
    good_glitch = 1'b0;
    good_edge = cycle;
    if (core_ready !== '0) begin
      model.fail("power_loss/settle_glitch: ports ready before the glitch");
    end
    wait_for_on(3000, "power_loss/settle_glitch");
    if (on_edge - good_edge < int'(PWR_SETTLE_RESET)) begin
      model.fail($sformatf("power_loss/settle_glitch: ON %0d cycles after the glitch, settle %0d not restarted",
                           on_edge - good_edge, PWR_SETTLE_RESET));
    end
    check_register(REG_PWR_ERR, 32'h0, "power_loss/settle_glitch PWR_ERR");
    axi_random_writes(4, AXI_BASE, 100);
    wait_idle(400, "power_loss/settle_glitch traffic");
    axi_sweep(AXI_BASE, 32, "power_loss/settle_glitch read");

    loss_window_case();
    loss_in_bist_case();
    loss_late_aw_case();
    loss_tag_reuse_case();
    loss_done_err_case();
  endtask

  // W beats, response beats and B responses flow when power-good falls.
  // The fence open at the loss stays requested, so the next fence is
  // raised while FAULT lasts and its acknowledge marks the entry to OFF.
  task automatic loss_window_case();
    int accepted;
    int tag;
    int b_before;
    int b_at_loss;

    $display("case power_loss/loss_window");
    accepted = w_count;
    b_before = model.b_count;
    for (int i = 0; i < 24; i++) begin
      axi_write(AXI_BASE + 2 * i, 2);
    end
    take_tag(tag);
    for (int k = 0; k < 40; k++) begin
      rsp_beat(STREAM_BASE + k, tag, k == 39);
    end
    while (w_count < accepted + 16) @(posedge clk);

    @(negedge clk);
    fence_req = 1'b1;
    fork
      begin
        wait_fence_ack(40, "power_loss/loss_window fence open at the loss");
        wait_fence_ack(60, "power_loss/loss_window fence raised in FAULT");
        @(negedge clk);
        fence_req = 1'b0;
      end
      begin
        @(posedge clk);
        b_at_loss = model.b_count;
        #(period_ns * 0.3);
        power_loss("power_loss/loss_window");
      end
    join

    if (loss_active || loss_open_fence < 0 || loss_held_fence < 0) begin
      model.fail("power_loss/loss_window: the two fences did not span the loss");
    end
    if (loss_w_idle != 0 || loss_rsp_idle != 0) begin
      model.fail("power_loss/loss_window: W beats or response beats not offered throughout the window");
    end
    $display("loss window: %0d B taken before the loss, open fence raised at edge %0d and acknowledged at %0d, next fence raised at %0d, OFF at edge %0d",
             b_at_loss - b_before, loss_open_fence, loss_open_fence_ack, loss_held_fence, loss_off_edge);

    wait_idle(800, "power_loss/loss_window retire", 1'b0);
    wait_power_state(PWR_OFF, 20, "power_loss/loss_window");
    check_register(REG_PWR_ERR, PWR_ERR_LOSS, "power_loss/loss_window PWR_ERR");
    apb_write(REG_PWR_ERR, PWR_ERR_LOSS);
    model.power_off();
    fence_next_cycle = 1'b1;
    fence(4, "power_loss/loss_window isolated fence");
    power_up("power_loss/loss_window");
    axi_random_writes(6, AXI_BASE, 80);
    rsp_random_fetches(4, STREAM_BASE, 80);
    wait_cycles(10);
    fence(300, "power_loss/loss_window after");
    wait_idle(800, "power_loss/loss_window after");
    axi_sweep(AXI_BASE, 32, "power_loss/loss_window read");
  endtask

  // Power-good falls a quarter into March C-, with requests waiting
  task automatic loss_in_bist_case();
    logic [31:0] status;
    int          start;

    $display("case power_loss/loss_in_bist");
    axi_random_writes(4, AXI_BASE, 100);
    wait_idle(400, "power_loss/loss_in_bist fill");
    apb_write(REG_BIST_CMD, BIST_START);
    start = cycle;
    expect_accept_low = 1'b1;
    check_register(REG_BIST_STATUS, BIST_BUSY, "power_loss/loss_in_bist running");
    axi_write(AXI_BASE + 8, 4);
    axi_read(AXI_BASE + 16, 2);
    rsp_fetch(STREAM_BASE, 2);
    wait_cycles(BIST_OPERATIONS_PER_BANK / 4);
    expect_accept_low = 1'b0;
    power_loss("power_loss/loss_in_bist");

    apb_read(REG_BIST_STATUS, status);
    if (cycle - start >= BIST_OPERATIONS_PER_BANK) begin
      model.fail("power_loss/loss_in_bist: BIST could have ended by itself before the status was read");
    end
    if (status[2:0] !== 3'b110) begin
      model.fail($sformatf("power_loss/loss_in_bist: BIST_STATUS %08h after the loss, expected DONE and FAIL", status));
    end
    check_register(REG_BIST_FAIL, 32'hFFFF_FFFF, "power_loss/loss_in_bist BIST_FAIL");
    wait_idle(600, "power_loss/loss_in_bist retire", 1'b0);
    wait_power_state(PWR_OFF, 20, "power_loss/loss_in_bist");
    check_register(REG_PWR_ERR, PWR_ERR_LOSS, "power_loss/loss_in_bist PWR_ERR");
    apb_write(REG_PWR_ERR, PWR_ERR_LOSS);
    model.power_off();
    fence_next_cycle = 1'b1;

    power_up("power_loss/loss_in_bist");
    check_register(REG_BIST_STATUS, BIST_DONE | BIST_FAILED, "power_loss/loss_in_bist status after power-up");
    check_register(REG_BIST_FAIL, 32'hFFFF_FFFF, "power_loss/loss_in_bist BIST_FAIL after power-up");
    axi_random_writes(6, AXI_BASE, 80);
    rsp_random_fetches(4, STREAM_BASE, 80);
    core_pairs(4, CORE_BASE, 80);
    wait_cycles(10);
    fence(300, "power_loss/loss_in_bist after");
    wait_idle(1500, "power_loss/loss_in_bist after");
    axi_sweep(AXI_BASE, 32, "power_loss/loss_in_bist read");

    run_bist(32'h0, "power_loss/loss_in_bist next run");
    model.memory.all_zero();
    axi_sweep(AXI_BASE, 16, "power_loss/loss_in_bist zeros");
  endtask

  // ===================================================================
  // Run: resets
  // ===================================================================

  task automatic apb_reset(int low_cycles);
    @(posedge apb_clk);
    #(3.1);
    apb_rst_n = 1'b0;
    @(posedge apb_clk);
    @(posedge apb_clk);
    @(negedge apb_clk);
    expect_apb_ready_low = 1'b1;
    repeat (low_cycles) @(posedge apb_clk);
    #(3.1);
    apb_rst_n = 1'b1;
    @(posedge apb_clk);
    @(posedge apb_clk);
    expect_apb_ready_low = 1'b0;
  endtask

  task automatic test_resets();
    logic [31:0]  data;
    power_state_e state;
    logic [31:0]  status;

    $display("case resets/core_reset_traffic");
    core_pairs(8, CORE_BASE, 100);
    wait_idle(1000, "resets/core_reset_traffic fill");
    fence(100, "resets/core_reset_traffic fill");
    apb_write(REG_PWR_SETTLE, 32'h50);
    apb_write(REG_PWR_TIMEOUT, 32'h2345);
    bready_percent = 80;
    axi_random_writes(20, AXI_BASE, 80);
    axi_random_reads(20, AXI_BASE);
    core_pairs(20, CORE_BASE + REGION / 4, 80);
    rsp_random_fetches(20, STREAM_BASE, 80);

    // B, R and a completion on offer when the reset asserts must fall
    // with it, before the registers behind them are cleared
    $display("case resets/core_reset_held");
    wait_cycles(40);
    bready_percent     = 0;
    rready_percent     = 0;
    done_ready_percent = 0;
    wait_cycles(40);
    begin
      int start;
      start = cycle;
      while (!(s_axi_bvalid === 1'b1 && s_axi_rvalid === 1'b1 && rsp_done_valid === 1'b1) && cycle - start < 100) begin
        @(posedge clk);
      end
      if (!(s_axi_bvalid === 1'b1 && s_axi_rvalid === 1'b1 && rsp_done_valid === 1'b1)) begin
        model.fail($sformatf("resets/core_reset_held: B %b, R %b and completion %b not all on offer, the case did not run",
                             s_axi_bvalid, s_axi_rvalid, rsp_done_valid));
      end
    end

    $display("case resets/core_reset_command, core_reset_first, core_reset_power_up");
    core_reset(10, 1'b1, 1'b1);
    bready_percent     = 100;
    rready_percent     = 100;
    done_ready_percent = 100;
    wait_cycles(int'(PWR_SETTLE_RESET) / 2);
    phase_expect = EXPECT_EITHER;
    wait_for_on(400, "resets/core_reset_power_up");
    check_power_up_time(reset_release_edge, int'(PWR_SETTLE_RESET), "resets/core_reset_power_up");
    check_register(REG_PWR_SETTLE, PWR_SETTLE_RESET, "resets/core_reset_power_up PWR_SETTLE");
    check_register(REG_PWR_TIMEOUT, PWR_TIMEOUT_RESET, "resets/core_reset_power_up PWR_TIMEOUT");
    wait_idle(1000, "resets/core_reset_first");
    axi_random_writes(10, AXI_BASE, 80);
    core_pairs(6, CORE_BASE, 80);
    wait_cycles(10);
    fence(200, "resets/core_reset_power_up");
    wait_idle(1000, "resets/core_reset_power_up traffic");
    axi_sweep(AXI_BASE, 64, "resets/core_reset_power_up read");

    $display("case resets/core_reset_off");
    power_down("resets/core_reset_off");
    core_reset(6, 1'b0, 1'b0);
    expect_core_ready_low = 1'b0;
    model.power_off();
    phase_expect = EXPECT_EITHER;
    wait_for_on(600, "resets/core_reset_off");
    axi_random_writes(6, AXI_BASE, 80);
    wait_idle(600, "resets/core_reset_off traffic");
    axi_sweep(AXI_BASE, 32, "resets/core_reset_off read");

    $display("case resets/apb_reset_traffic, apb_reset_first");
    apb_write(REG_PWR_SETTLE, 32'h30);
    apb_write(REG_PWR_TIMEOUT, 32'h1234);
    axi_write(AXI_BASE, 2, BURST_FIXED);
    wait_idle(200, "resets/apb_reset_traffic error");
    axi_random_writes(16, AXI_BASE, 80);
    axi_random_reads(16, AXI_BASE);
    core_pairs(16, CORE_BASE, 80);
    fork
      begin
        logic [31:0] ignored;
        apb_read(REG_PWR_STATUS, ignored);
      end
      begin
        apb_idle_cycles(1);
        apb_reset(4);
      end
    join
    apb_read(REG_ID, data);
    if (data !== ID_VALUE) begin
      model.fail($sformatf("resets/apb_reset_first: ID reads %08h in the first cycle after the APB reset", data));
    end
    check_register(REG_PWR_SETTLE, 32'h30, "resets/apb_reset_traffic PWR_SETTLE kept");
    check_register(REG_PWR_TIMEOUT, 32'h1234, "resets/apb_reset_traffic PWR_TIMEOUT kept");
    check_register(REG_PWR_STATUS, 32'h0000_0100 | PWR_ON, "resets/apb_reset_traffic PWR_STATUS");
    check_register(REG_AXI_ERR, AXI_ERR_BURST, "resets/apb_reset_traffic AXI_ERR kept");
    wait_idle(2000, "resets/apb_reset_traffic");
    apb_write(REG_AXI_ERR, AXI_ERR_BURST);
    apb_write(REG_PWR_SETTLE, PWR_SETTLE_RESET);
    apb_write(REG_PWR_TIMEOUT, PWR_TIMEOUT_RESET);

    $display("case resets/apb_reset_command");
    fork
      apb_write(REG_PWR_CMD, PWR_CMD_DOWN);
      begin
        apb_idle_cycles(2);
        apb_reset(3);
      end
    join
    read_power_state(state, status);
    $display("power-down command cut by the APB reset: state %0d afterwards", state);
    if (state == PWR_ON) begin
      apb_write(REG_PWR_CMD, PWR_CMD_DOWN);
    end else if (state != PWR_DRAIN && state != PWR_DOWN && state != PWR_OFF) begin
      model.fail($sformatf("resets/apb_reset_command: state %0d after a cut power-down command", state));
    end
    phase_expect = EXPECT_ERROR;
    wait_power_state(PWR_OFF, 40, "resets/apb_reset_command");
    model.power_off();
    power_up("resets/apb_reset_command");
    axi_random_writes(4, AXI_BASE, 100);
    wait_idle(400, "resets/apb_reset_command traffic");

    apb_core_reset_case();
  endtask

  // ===================================================================
  // Run: bist
  // ===================================================================

  // SRAM of bank b in slice s, as the fault selection matches it
  function automatic string bank_instance(int slice, int bank);
    return $sformatf("u_slice_%0d.g_bank[%0d]", slice, bank);
  endfunction

  task automatic run_bist(logic [31:0] expected_fail, string what);
    logic [31:0] status;
    logic [31:0] fails;
    int          start;
    bit          busy_seen;
    apb_write(REG_BIST_CMD, BIST_START);
    start = cycle;
    expect_accept_low = 1'b1;
    apb_write(REG_PWR_CMD, PWR_CMD_DOWN, 1'b1);
    busy_seen = 1'b0;
    while (cycle - start < 3 * BIST_OPERATIONS_PER_BANK) begin
      apb_read(REG_BIST_STATUS, status);
      if (status[0]) begin
        busy_seen = 1'b1;
      end
      if (status[1]) begin
        break;
      end
      if (cycle - start > BIST_OPERATIONS_PER_BANK - 200) begin
        expect_accept_low = 1'b0;
      end
    end
    expect_accept_low = 1'b0;
    if (!busy_seen) begin
      model.fail($sformatf("%s: BIST_STATUS never showed BUSY", what));
    end
    if (status[2:0] != (expected_fail != 0 ? 3'b110 : 3'b010)) begin
      model.fail($sformatf("%s: BIST_STATUS %08h", what, status));
    end
    if (cycle - start < BIST_OPERATIONS_PER_BANK) begin
      model.fail($sformatf("%s: BIST done after %0d cycles, fewer than its %0d operations", what, cycle - start,
                           BIST_OPERATIONS_PER_BANK));
    end
    apb_read(REG_BIST_FAIL, fails);
    if (fails !== expected_fail) begin
      model.fail($sformatf("%s: BIST_FAIL %08h, expected %08h", what, fails, expected_fail));
    end
    $display("%s: BIST done within %0d cycles, BIST_FAIL %08h", what, cycle - start, fails);
  endtask

  task automatic test_bist();
    watchdog_cycles = 30000;

    $display("case bist/bist_holds_traffic");
    axi_random_writes(6, AXI_BASE, 100);
    wait_idle(600, "bist/bist_holds_traffic fill");
    begin
      address_item_t address_item;
      w_item_t       beat_item;
      int            accepted;
      address_item.id      = 6'd7;
      address_item.address = line_address(AXI_BASE + 50);
      address_item.length  = 8'd15;
      address_item.size    = 3'd6;
      address_item.burst   = BURST_INCR;
      address_item.gap     = 0;
      accepted = w_count;
      aw_queue.push_back(address_item);
      for (int beat = 0; beat < 16; beat++) begin
        beat_item.data   = random_line();
        beat_item.strobe = '1;
        beat_item.last   = beat == 15;
        beat_item.gap    = beat == 4 ? 30 : 0;
        w_queue.push_back(beat_item);
      end
      while (w_count < accepted + 4) @(posedge clk);
    end

    $display("case bist/bist_pass, bist_down_refused");
    fork
      run_bist(32'h0, "bist/bist_pass");
      wait_idle(400, "bist/bist_holds_traffic open burst");
    join
    if (model.memory.pending_count() != 0) begin
      model.fail("bist/bist_pass: writes still unconfirmed when BIST ended");
    end
    model.memory.all_zero();
    axi_sweep(AXI_BASE, 64, "bist/bist_pass zeros");
    for (int p = 0; p < CORE_PORTS; p++) begin
      core_read(p, CORE_BASE + $urandom_range(REGION - 1));
    end
    wait_idle(200, "bist/bist_pass core zeros");
    axi_random_writes(6, AXI_BASE, 100);
    wait_idle(600, "bist/bist_pass traffic");

    $display("case bist/bist_fault");
    sram_fault_pkg::inject(bank_instance(5, 2), 17, 1'b1);
    run_bist(32'h1 << (8 * 2 + 5), "bist/bist_fault");
    sram_fault_pkg::clear();
    model.memory.all_zero();
    axi_sweep(AXI_BASE, 16, "bist/bist_fault zeros");

    $display("case bist/bist_results_kept");
    check_register(REG_BIST_STATUS, BIST_DONE | BIST_FAILED, "bist/bist_results_kept after traffic");
    apb_reset(3);
    check_register(REG_BIST_STATUS, BIST_DONE | BIST_FAILED, "bist/bist_results_kept after the APB reset");
    check_register(REG_BIST_FAIL, 32'h1 << (8 * 2 + 5), "bist/bist_results_kept after the APB reset");

    // March C- finds a coupling from a lower aggressor row only because
    // its first read-and-write element runs upwards
    $display("case bist/bist_coupling");
    sram_fault_pkg::inject_coupling(bank_instance(0, 1), 37, 200, 6'd13, 1'b1);
    run_bist(32'h1 << (8 * 1 + 0), "bist/bist_coupling");
    sram_fault_pkg::clear();
    model.memory.all_zero();
    axi_sweep(AXI_BASE, 16, "bist/bist_coupling zeros");

    $display("case bist/test_mode_rail");
    power_down("bist/test_mode_rail");
    if (pwr_sw_off_req !== 1'b1) begin
      model.fail("bist/test_mode_rail: request low in OFF");
    end
    monitor_on = 1'b0;
    @(negedge clk);
    test_mode = 1'b1;
    #(0.01);
    if (pwr_sw_off_req !== 1'b0) begin
      model.fail("bist/test_mode_rail: request not forced low by test_mode");
    end

    // Scan shifts with both resets held, as on a tester; the slices'
    // chains would otherwise drive scan data onto their credit outputs
    wait_cycles(2);
    @(negedge clk);
    rst_n     = 1'b0;
    apb_rst_n = 1'b0;
    fork
      begin
        repeat (200) begin
          @(negedge clk);
          scan_en = $urandom_range(1);
          scan_in = {8'($urandom()), $urandom()};
        end
      end
      begin
        repeat (400) begin
          @(posedge clk or negedge clk);
          if (pwr_sw_off_req !== 1'b0) begin
            model.fail($sformatf("bist/test_mode_rail: request %b with test_mode high", pwr_sw_off_req));
          end
        end
      end
    join
    @(negedge clk);
    scan_en   = 1'b0;
    scan_in   = '0;
    model.core_reset();
    model.power_off();
    expect_core_ready_low = 1'b0;
    wait_cycles(8);
    @(negedge clk);
    test_mode = 1'b0;
    wait_cycles(4);
    apb_rst_n = 1'b1;
    #(period_ns * 0.3);
    rst_n = 1'b1;
    wait_cycles(3);
    monitor_on = 1'b1;
    phase_expect = EXPECT_EITHER;
    wait_for_on(600, "bist/test_mode_rail reset");
    axi_random_writes(6, AXI_BASE, 100);
    wait_idle(600, "bist/test_mode_rail traffic");
    axi_sweep(AXI_BASE, 32, "bist/test_mode_rail read");

    bist_open_tag_case();
    bist_new_tag_ahead_case();
  endtask

  // ===================================================================
  // Run: latency
  // ===================================================================

  task automatic test_latency();
    int core_latency;
    int remote_latency;
    int core_samples;
    int remote_samples;

    $display("case latency/core_latency");
    for (int p = 0; p < CORE_PORTS; p++) begin
      core_write(p, CORE_BASE + 3 * p, random_word());
    end
    wait_cycles(30);
    model.clear_statistics();
    core_bound = CORE_READ_LATENCY_LIMIT;
    for (int p = 0; p < CORE_PORTS; p++) begin
      core_read(p, CORE_BASE + 3 * p);
      wait_idle(40, "latency/core_latency");
      wait_cycles(4);
    end
    for (int p = 0; p < CORE_PORTS; p += 2) begin
      core_read(p, CORE_BASE + 3 * p + 1);
      core_read(p + 1, CORE_BASE + 3 * p + 4);
    end
    wait_idle(40, "latency/core_latency all slices");
    core_latency = model.core_latency_max;
    core_samples = model.core_latency_count;
    core_bound = 200;

    $display("case latency/remote_latency");
    axi_write(AXI_BASE, 16);
    wait_idle(200, "latency/remote_latency fill");
    wait_cycles(30);
    model.clear_statistics();
    for (int i = 0; i < 8; i++) begin
      axi_read(AXI_BASE + 2 * i, i % 2 == 0 ? 1 : 4);
      wait_idle(60, "latency/remote_latency");
      wait_cycles(10);
    end
    remote_latency = model.remote_latency_max;
    remote_samples = model.remote_latency_count;
    if (remote_latency > REMOTE_READ_LATENCY_LIMIT) begin
      model.fail($sformatf("latency/remote_latency: first R beat after %0d cycles, limit %0d", remote_latency,
                           REMOTE_READ_LATENCY_LIMIT));
    end
    if (core_samples < 2 * CORE_PORTS || remote_samples < 8) begin
      model.fail($sformatf("latency: %0d core and %0d remote reads measured", core_samples, remote_samples));
    end else begin
      figure_int("core_read_latency_cycles", core_latency);
      figure_int("remote_read_latency_cycles", remote_latency);
    end
  endtask

  // ===================================================================
  // Run: throughput
  // ===================================================================

  localparam int WINDOW = 800;

  bit feeder_done;
  localparam int WARMUP = 100;

  task automatic test_throughput();
    int  w_start;
    int  r_start;
    int  rsp_start;
    int  core_start;
    real loaded;
    real duplex_write;
    real duplex_read;
    real response_rate;

    $display("case throughput/loaded_write");
    core_rotating(WINDOW + 2 * WARMUP, CORE_BASE);
    for (int i = 0; i < (WINDOW + 2 * WARMUP) / 16 + 8; i++) begin
      axi_write(AXI_BASE + (16 * i) % REGION, 16);
    end
    wait_cycles(WARMUP);
    w_start    = w_count;
    core_start = core_count;
    wait_cycles(WINDOW);
    loaded = 16.0 * real'(w_count - w_start) / real'(WINDOW);
    $display("core requests accepted in the window: %0d of %0d port cycles", core_count - core_start,
             CORE_PORTS * WINDOW);
    wait_idle(4000, "throughput/loaded_write");

    $display("case throughput/duplex");
    for (int i = 0; i < (WINDOW + 2 * WARMUP) / 16 + 8; i++) begin
      axi_write(STREAM_BASE + (16 * i) % REGION, 16);
      axi_read(AXI_BASE + (16 * i) % REGION, 16);
    end
    wait_cycles(WARMUP);
    w_start = w_count;
    r_start = r_count;
    wait_cycles(WINDOW);
    duplex_write = real'(w_count - w_start) / real'(WINDOW);
    duplex_read  = real'(r_count - r_start) / real'(WINDOW);
    wait_idle(2000, "throughput/duplex");

    $display("case throughput/response_stream");
    feeder_done = 1'b0;
    fork
      begin
        for (int i = 0; i < (WINDOW + 2 * WARMUP) / 16 + 8; i++) begin
          rsp_fetch(CORE_BASE + (16 * i) % REGION, 16);
        end
        feeder_done = 1'b1;
      end
    join_none
    wait_cycles(WARMUP);
    rsp_start = rsp_count;
    wait_cycles(WINDOW);
    response_rate = real'(rsp_count - rsp_start) / real'(WINDOW);
    wait (feeder_done);
    wait_idle(2000, "throughput/response_stream");

    figure("loaded_write_beats_per_16_cycles", loaded);
    figure("duplex_write_beats_per_cycle", duplex_write);
    figure("duplex_read_beats_per_cycle", duplex_read);
    figure("response_beats_per_cycle", response_rate);
  endtask

  // ===================================================================
  // Run: workload
  // ===================================================================

  task automatic test_workload();
    int  w_start;
    int  rsp_start;
    int  lanes_start;
    int  core_start;
    int  extra_start;
    real accesses;
    real rate;

    $display("case workload/peak");
    core_rotating(1000 + 2 * WARMUP, CORE_BASE);
    for (int i = 0; i < (1000 + 2 * WARMUP) / 16 + 8; i++) begin
      axi_write(AXI_BASE + (16 * i) % REGION, 16);
    end
    feeder_done = 1'b0;
    fork
      begin
        for (int i = 0; i < (1000 + 2 * WARMUP) / 16 + 8; i++) begin
          rsp_fetch(STREAM_BASE + (16 * i) % REGION, 16);
        end
        feeder_done = 1'b1;
      end
    join_none
    wait_cycles(WARMUP);
    w_start     = w_count;
    rsp_start   = rsp_count;
    lanes_start = rsp_lane_writes;
    core_start  = core_count;
    extra_start = core_extra_accesses;
    wait_cycles(1000);
    accesses = real'(SLICES * (w_count - w_start) + (rsp_lane_writes - lanes_start) + (core_count - core_start)
                     + (core_extra_accesses - extra_start)) / 1000.0;
    $display("peak workload: %0d W beats, %0d response beats, %0d core requests in 1000 cycles", w_count - w_start,
             rsp_count - rsp_start, core_count - core_start);
    wait (feeder_done);
    wait_idle(4000, "workload/peak");
    figure("sram_accesses_per_cycle", accesses);

    $display("case workload/single_bank_stream");
    measure_single_bank(0, rate);
    figure("single_bank_response_beats_per_cycle", rate);
    if (rate < SINGLE_BANK_BEATS_PER_CYCLE - 0.01) begin
      model.fail($sformatf("workload/single_bank_stream: %0.3f beats a cycle, stated %0.3f", rate,
                           SINGLE_BANK_BEATS_PER_CYCLE));
    end
  endtask

  // ===================================================================
  // Run: model_cases
  // ===================================================================

  // The cases that the ordering models produced, at the full design size

  task automatic push_beat(bit last);
    w_item_t beat_item;
    beat_item.data   = random_line();
    beat_item.strobe = '1;
    beat_item.last   = last;
    beat_item.gap    = 0;
    w_queue.push_back(beat_item);
  endtask

  task automatic push_address(int line, int beats, int gap = 0);
    address_item_t address_item;
    address_item.id      = 6'($urandom());
    address_item.address = line_address(line);
    address_item.length  = 8'(beats - 1);
    address_item.size    = 3'd6;
    address_item.burst   = BURST_INCR;
    address_item.gap     = gap;
    aw_queue.push_back(address_item);
  endtask

  // Lowered in the cycle after the acknowledge
  task automatic drop_fence();
    @(negedge clk);
    fence_req = 1'b0;
  endtask

  task automatic raise_fence();
    @(negedge clk);
    fence_req = 1'b1;
  endtask

  // One tag over lines a stride apart
  task automatic rsp_fetch_lines(int line, int beats, int stride);
    int tag;
    take_tag(tag);
    for (int beat = 0; beat < beats; beat++) begin
      rsp_beat((line + stride * beat) % LINES, tag, beat == beats - 1);
    end
  endtask

  task automatic test_model_cases();
    int accepted;
    int start;
    int tag;

    $display("case model_cases/fence_beat_in_flight");
    push_address(1, 2);
    push_beat(1'b0);
    accepted = w_count;
    while (w_count == accepted) @(posedge clk);
    raise_fence();
    wait_fence_ack(300, "model_cases/fence_beat_in_flight");
    for (int slice = 0; slice < SLICES; slice++) begin
      core_read(2 * slice + 1, 1);
    end
    drop_fence();
    wait_cycles(8);
    push_beat(1'b1);
    wait_idle(300, "model_cases/fence_beat_in_flight");

    $display("case model_cases/fence_core_lag");
    core_write(2, 0, random_word());
    accepted = core_port_accepts[2];
    while (core_port_accepts[2] == accepted) @(posedge clk);
    raise_fence();
    wait_fence_ack(300, "model_cases/fence_core_lag");
    core_read(3, 0);
    drop_fence();
    wait_idle(300, "model_cases/fence_core_lag");

    $display("case model_cases/b_after_landing");
    for (int t = 0; t < TAGS && tag_busy[0]; t++) begin
      @(negedge clk);
    end
    tag_busy[0] = 1'b1;
    push_beat(1'b1);
    rsp_beat(4, 0, 1'b0);
    push_address(1, 1, 2);
    accepted = model.b_count;
    while (model.b_count == accepted) @(posedge clk);
    axi_read(1, 1);
    rsp_beat(8, 0, 1'b1, '1, 4);
    wait_idle(300, "model_cases/b_after_landing");

    $display("case model_cases/fence_last_beat");
    push_address(0, 2);
    push_beat(1'b0);
    push_beat(1'b1);
    forever begin
      @(negedge clk);
      #(period_ns / 4.0);
      if (s_axi_wvalid && s_axi_wlast && s_axi_wready === 1'b1 && w_queue.size() == 0) begin
        break;
      end
    end
    fence_req = 1'b1;
    for (int k = 0; k < 24; k++) begin
      core_write(0, 4 * (k % 8 + 1), random_word());
    end
    wait_fence_ack(300, "model_cases/fence_last_beat");
    for (int slice = 1; slice < SLICES; slice++) begin
      core_read(2 * slice, 0);
    end
    drop_fence();
    wait_idle(300, "model_cases/fence_last_beat");

    $display("case model_cases/fence_under_traffic");
    for (int i = 0; i < 12; i++) begin
      push_address(i % 2, 2);
      push_beat(1'b0);
      push_beat(1'b1);
    end
    for (int k = 0; k < 120; k++) begin
      core_write(0, 4 * (k % 16 + 2), random_word(), 8'h3C);
    end
    for (int k = 0; k < 16; k++) begin
      core_read(0, 4 * (k + 2));
    end
    for (int i = 0; i < 6; i++) begin
      raise_fence();
      start = cycle;
      wait_fence_ack(300, "model_cases/fence_under_traffic");
      $display("fence %0d under traffic: fence_ack %0d cycles after fence_req", i, cycle - start);
      drop_fence();
    end
    wait_idle(800, "model_cases/fence_under_traffic");

    $display("case model_cases/b_with_rmw_stream");
    for (int k = 0; k < 60; k++) begin
      core_write(0, 4 * (k % 16 + 2), random_word(), 8'h0F);
    end
    for (int k = 0; k < 16; k++) begin
      core_read(0, 4 * (k + 2));
    end
    wait_cycles(6);
    model.clear_statistics();
    axi_write(0, 1);
    wait_idle(600, "model_cases/b_with_rmw_stream");
    $display("B under the read-modify-write stream: %0d cycles after the W beat", model.b_wait_max);

    $display("case model_cases/landing_queue_full");
    for (int k = 0; k < 40; k++) begin
      core_write(2, 4 * (k % 10) + 1 + 40, random_word());
    end
    for (int k = 0; k < 10; k++) begin
      core_read(2, 4 * k + 1 + 40);
    end
    wait_cycles(4);
    for (int beat = 0; beat <= WB_DEPTH; beat++) begin
      int beat_tag;
      take_tag(beat_tag);
      rsp_beat(4 * beat + 1, beat_tag, 1'b1, '1, beat == WB_DEPTH ? 6 : 0);
    end
    wait_idle(600, "model_cases/landing_queue_full");
    axi_read(1, 4 * WB_DEPTH + 1);
    wait_idle(300, "model_cases/landing_queue_full read");

    // Slice 1 drains bank 1 late for a whole stream, so every beat is
    // issued in the cycle in which the last credit of an older one returns
    for (int port = 2; port <= 3; port++) begin
      for (int k = 0; k < 100; k++) begin
        core_write(port, 4 * (k % 8) + 1 + 40 + 64 * (port - 2), random_word(), 8'h0F);
      end
      for (int k = 0; k < 8; k++) begin
        core_read(port, 4 * k + 1 + 40 + 64 * (port - 2));
      end
    end
    wait_cycles(4);
    for (int i = 0; i < 6; i++) begin
      rsp_fetch_lines(4 * (8 * i) + 1 + 200, 8, 4);
    end
    wait_idle(1500, "model_cases/landing_queue_full stream");
    axi_sweep(200, 200, "model_cases/landing_queue_full stream read");

    $display("case model_cases/read_vs_core_reads");
    model.clear_statistics();
    for (int k = 0; k < 80; k++) begin
      core_read(1, 4 * (k % 32));
    end
    for (int i = 0; i < 40; i++) begin
      axi_read(0, 1);
    end
    wait_idle(800, "model_cases/read_vs_core_reads");
    $display("longest remote read wait beside the core read stream: %0d cycles", model.remote_latency_max);

    // Lanes return at different times under R back-pressure
    rready_percent = 40;
    for (int k = 0; k < 120; k++) begin
      core_read(1, 4 * (k % 32));
      core_read(10, 4 * ((k + 7) % 32));
    end
    for (int i = 0; i < 40; i++) begin
      axi_read(4 * (i % 8), 2);
    end
    wait_idle(1500, "model_cases/read_vs_core_reads with R held");
    rready_percent = 100;

    $display("case model_cases/read_stream_with_fence");
    model.clear_statistics();
    for (int i = 0; i < 60; i++) begin
      axi_read(0, 1);
    end
    for (int i = 0; i < 6; i++) begin
      axi_write(0, 1, BURST_INCR, 100, 4);
    end
    for (int k = 0; k < 60; k++) begin
      core_write(0, 4 * (k % 16 + 2), random_word(), 8'hF0);
      core_read(1, 4 * (k % 16 + 2));
    end
    wait_cycles(20);
    fence(300, "model_cases/read_stream_with_fence");
    $display("fence under the read stream: %0d cycles", fence_wait);
    wait_idle(1000, "model_cases/read_stream_with_fence");
    $display("longest B wait %0d cycles beside the read stream", model.b_wait_max);
    if (model.b_wait_max > 300) begin
      model.fail($sformatf("model_cases/read_stream_with_fence: B %0d cycles after its beat", model.b_wait_max));
    end
    axi_read(0, 1);
    wait_idle(200, "model_cases/read_stream_with_fence read");
  endtask

  // ===================================================================
  // Loss of power-good at a chosen edge
  // ===================================================================

  // The rail is cut 0.2 cycles after a rising edge P0, so power-good falls
  // before P1 and its synchronized copy at P2, the loss edge L. A step
  // that must meet edge L + k waits k + 1 edges and acts 0.2 cycles later,
  // which is ahead of the drivers' falling edge.
  task automatic start_loss_timing();
    @(posedge clk);
    #(period_ns * 0.2);
  endtask

  function automatic string loss_offset(int offset);
    return $sformatf("L%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  task automatic recover_from_loss(string what);
    wait_idle(800, {what, " retire"}, 1'b0);
    wait_power_state(PWR_OFF, 20, what);
    check_register(REG_PWR_ERR, PWR_ERR_LOSS, {what, " PWR_ERR"});
    apb_write(REG_PWR_ERR, PWR_ERR_LOSS);
    model.power_off();
    fence_next_cycle = 1'b1;
    power_up(what);
  endtask

  // ===================================================================
  // Case power_loss/loss_late_aw
  // ===================================================================

  localparam int LATE_AW_ID = 45;

  task automatic late_aw_point(int offset, logic [1:0] burst);
    address_item_t address_item;
    string         what;
    string         kind;

    kind = burst == BURST_FIXED ? "FIXED" : "INCR";
    what = $sformatf("power_loss/loss_late_aw, %s accepted at %s", kind, loss_offset(offset));

    // Every write slot last held a burst answered with OKAY
    for (int i = 0; i < WR_BURSTS; i++) begin
      axi_write(AXI_BASE + 8 * i, 1);
    end
    wait_idle(400, {what, " slots"});

    address_item.id      = 6'(LATE_AW_ID);
    address_item.address = line_address(AXI_BASE + 100);
    address_item.length  = 8'd3;
    address_item.size    = 3'd6;
    address_item.burst   = burst;
    address_item.gap     = 0;
    watch_b_id   = LATE_AW_ID;
    watch_b_seen = 1'b0;
    watch_b_what = what;
    if (burst == BURST_FIXED) begin
      watch_b_rule = "expected SLVERR for a FIXED burst and for every burst open at the loss or accepted after it (Interface Reference, sections 5.1 and 9.3)";
    end else begin
      watch_b_rule = "expected SLVERR for a burst open at the loss or accepted after it (Interface Reference, sections 9.3 and 9.4; Specification, section 6.3)";
    end

    start_loss_timing();
    fork
      power_loss(what);
      begin
        repeat (offset + 1) @(posedge clk);
        #(period_ns * 0.2);
        aw_queue.push_back(address_item);
        for (int beat = 0; beat < 4; beat++) begin
          push_beat(beat == 3);
        end
      end
    join

    wait_idle(800, {what, " retire"}, 1'b0);
    if (aw_accept_edge != loss_edge + offset) begin
      model.fail($sformatf("%s: the case did not run, AW accepted at edge %0d with the loss at edge %0d", what,
                           aw_accept_edge, loss_edge));
    end
    if (!watch_b_seen) begin
      model.fail($sformatf("%s: no B for the burst", what));
    end
    watch_b_id = -1;
    recover_from_loss(what);
  endtask

  task automatic loss_late_aw_case();
    $display("case power_loss/loss_late_aw");
    for (int offset = -1; offset <= 4; offset++) begin
      late_aw_point(offset, BURST_INCR);
    end
    for (int offset = -1; offset <= 4; offset++) begin
      late_aw_point(offset, BURST_FIXED);
    end
    axi_random_writes(6, AXI_BASE, 80);
    wait_idle(800, "power_loss/loss_late_aw traffic");
    axi_sweep(AXI_BASE, 32, "power_loss/loss_late_aw read");
  endtask

  // ===================================================================
  // Completions held across a loss
  // ===================================================================

  // Six tags of one or two beats land with rsp_done_ready low, so one
  // completion is on offer and five wait. rsp_done_ready is then high from
  // edge L + offset on, and the first completion is taken at that edge.
  int held_tags[6];

  task automatic held_completions_loss(int offset, bit judge_errors, string what);
    int accepted;
    int beats;
    int first_accept;

    done_ready_percent = 0;
    accepted = rsp_count;
    beats    = 0;
    for (int i = 0; i < 6; i++) begin
      take_tag(held_tags[i]);
      for (int beat = 0; beat <= i % 2; beat++) begin
        rsp_beat(STREAM_BASE + 8 * i + beat, held_tags[i], beat == i % 2);
        beats++;
      end
    end
    while (rsp_count < accepted + beats) @(posedge clk);
    wait_cycles(40);
    if (rsp_done_valid !== 1'b1) begin
      model.fail($sformatf("%s: the case did not run, no completion on offer before the loss", what));
    end

    start_loss_timing();
    fork
      power_loss(what);
      begin
        repeat (offset + 1) @(posedge clk);
        #(period_ns * 0.2);
        done_ready_percent = 100;
      end
      begin
        wait (loss_active);
        watch_done_lost = judge_errors;
      end
    join
    wait_idle(800, {what, " retire"}, 1'b0);
    watch_done_lost = 1'b0;

    first_accept = done_accept_edge[held_tags[0]];
    foreach (held_tags[i]) begin
      if (done_accept_edge[held_tags[i]] < first_accept) begin
        first_accept = done_accept_edge[held_tags[i]];
      end
    end
    if (first_accept != loss_edge + offset) begin
      model.fail($sformatf("%s: the case did not run, first completion taken at edge %0d with the loss at edge %0d",
                           what, first_accept, loss_edge));
    end
    $write("%s: completions taken at", what);
    foreach (held_tags[i]) begin
      $write(" %s", loss_offset(done_accept_edge[held_tags[i]] - loss_edge));
    end
    $display("");
  endtask

  // Single-beat tags back to back with rsp_done_ready high, so that a
  // completion is loaded in nearly every cycle around the loss
  task automatic streamed_completions_loss(int lead, string what);
    int tag;
    int accepted;

    done_ready_percent = 100;
    accepted = rsp_count;
    for (int i = 0; i < 24; i++) begin
      take_tag(tag);
      rsp_beat(STREAM_BASE + 64 + i, tag, 1'b1);
    end
    while (rsp_count < accepted + lead) @(posedge clk);

    #(period_ns * 0.2);
    fork
      power_loss(what);
      begin
        wait (loss_active);
        watch_done_lost = 1'b1;
      end
    join
    wait_idle(800, {what, " retire"}, 1'b0);
    watch_done_lost = 1'b0;
  endtask

  // ===================================================================
  // Case power_loss/loss_tag_reuse
  // ===================================================================

  task automatic loss_tag_reuse_case();
    string what;

    $display("case power_loss/loss_tag_reuse");
    for (int offset = -1; offset <= 3; offset++) begin
      what = $sformatf("power_loss/loss_tag_reuse, ready from %s", loss_offset(offset));
      held_completions_loss(offset, 1'b0, what);
      recover_from_loss(what);

      // Each tag once more, one full-strobe beat
      watch_done_clean_what = {what, ", tag reused"};
      watch_done_clean_rule = "expected 0 with no beat of the tag dropped (Interface Reference, section 4.3)";
      foreach (held_tags[i]) begin
        tag_busy[held_tags[i]]         = 1'b1;
        watch_done_clean[held_tags[i]] = 1'b1;
        rsp_beat(STREAM_BASE + 100 + i, held_tags[i], 1'b1);
      end
      wait_idle(400, {what, " reuse"});
    end
    axi_read(STREAM_BASE + 100, 6);
    wait_idle(200, "power_loss/loss_tag_reuse read");
  endtask

  // ===================================================================
  // Case power_loss/loss_done_err
  // ===================================================================

  task automatic loss_done_err_case();
    string what;

    watch_done_lost_rule = "expected 1 for a tag still open at the loss (Interface Reference, sections 6 and 9.3; Specification, section 6.3)";
    $display("case power_loss/loss_done_err");
    for (int offset = -1; offset <= 3; offset++) begin
      what = $sformatf("power_loss/loss_done_err, held, ready from %s", loss_offset(offset));
      watch_done_lost_what = what;
      held_completions_loss(offset, 1'b1, what);
      recover_from_loss(what);
    end

    for (int lead = 10; lead <= 12; lead++) begin
      what = $sformatf("power_loss/loss_done_err, streamed, loss after %0d beats", lead);
      watch_done_lost_what = what;
      streamed_completions_loss(lead, what);
      recover_from_loss(what);
    end
    rsp_random_fetches(6, STREAM_BASE, 80);
    wait_idle(800, "power_loss/loss_done_err traffic");
    axi_sweep(STREAM_BASE, 32, "power_loss/loss_done_err read");
  endtask

  // ===================================================================
  // Case power_cycle/drain_open_tag
  // ===================================================================

  // A tag's first beats land, its last ones come 400 cycles after
  // PWR_CMD DOWN
  task automatic drain_open_tag_point(int beats, int first_beats);
    power_state_e state;
    logic [31:0]  status;
    string        what;
    int           tag;
    int           accepted;
    int           command;
    int           start;
    bit           rail_reported;

    what = $sformatf("power_cycle/drain_open_tag, %0d of %0d beats", first_beats, beats);
    take_tag(tag);
    accepted = rsp_count;
    for (int beat = 0; beat < first_beats; beat++) begin
      rsp_beat(STREAM_BASE + 32 + beat, tag, 1'b0);
    end
    while (rsp_count < accepted + first_beats) @(posedge clk);
    wait_cycles(5);

    command = cycle;
    phase_expect = EXPECT_EITHER;
    apb_write(REG_PWR_CMD, PWR_CMD_DOWN);
    phase_expect = EXPECT_ERROR;
    start = cycle;
    watch_done_clean[tag] = 1'b1;
    watch_done_clean_what = what;
    watch_done_clean_rule = "expected 0 for a tag whose beats are written in DRAIN (Interface Reference, section 9.2)";

    // DRAIN holds while the tag owes its last beat
    rail_reported = 1'b0;
    fork
      begin
        while (cycle - start < 400 && !rail_reported) begin
          @(posedge clk);
          if (pwr_sw_off_req === 1'b1) begin
            rail_reported = 1'b1;
            model.fail($sformatf("%s: pwr_sw_off_req high %0d cycles after the PWR_CMD DOWN write began, with tag %0d owing its last beat, DRAIN must hold while a tag is open whose data has not landed (Interface Reference, section 9.2; Specification, section 6.3)",
                                 what, cycle - command, tag));
          end
        end
      end
      begin
        while (cycle - start < 340 && !rail_reported) begin
          read_power_state(state, status);
          if (state != PWR_DRAIN && !rail_reported) begin
            rail_reported = 1'b1;
            model.fail($sformatf("%s: state %0d while tag %0d owes its last beat, expected DRAIN (Interface Reference, section 9.2)",
                                 what, state, tag));
          end
        end
      end
    join

    // The rest, taken and landed before DOWN
    for (int beat = first_beats; beat < beats; beat++) begin
      rsp_beat(STREAM_BASE + 32 + beat, tag, beat == beats - 1);
    end
    start = cycle;
    while (tag_busy[tag] && cycle - start < 400) begin
      @(posedge clk);
      if (pwr_sw_off_req === 1'b1 && tag_busy[tag] && !rail_reported) begin
        rail_reported = 1'b1;
        model.fail($sformatf("%s: pwr_sw_off_req rose before the completion of tag %0d was taken (Specification, section 6.3)",
                             what, tag));
      end
    end
    if (tag_busy[tag]) begin
      model.fail($sformatf("%s: tag %0d not completed within 400 cycles of its last beat", what, tag));
    end
    watch_done_clean[tag] = 1'b0;

    wait_power_state(PWR_OFF, 40, what);
    wait_idle(400, what, 1'b0);
    model.power_off();
    expect_core_ready_low = 1'b1;
    fence_confirms        = 1'b0;
    fence_next_cycle      = 1'b1;
    power_up(what);
  endtask

  task automatic drain_open_tag_case();
    $display("case power_cycle/drain_open_tag");
    drain_open_tag_point(3, 2);
    drain_open_tag_point(5, 1);
    drain_open_tag_point(8, 6);
    rsp_random_fetches(6, STREAM_BASE, 80);
    wait_idle(800, "power_cycle/drain_open_tag traffic");
    axi_sweep(STREAM_BASE, 32, "power_cycle/drain_open_tag read");
  endtask

  // ===================================================================
  // Case bist/bist_open_tag
  // ===================================================================

  // A tag's first beats land, BIST_CMD START follows, and the last beats
  // come later. March C- may start only once the tag has landed.
  task automatic bist_open_tag_point(int delay);
    logic [31:0] status;
    logic [31:0] fails;
    string       what;
    int          tag;
    int          accepted;
    int          start;
    int          poll_start;

    what = $sformatf("bist/bist_open_tag, last beats %0d cycles after START", delay);
    take_tag(tag);
    accepted = rsp_count;
    for (int beat = 0; beat < 3; beat++) begin
      rsp_beat(STREAM_BASE + 40 + beat, tag, 1'b0);
    end
    while (rsp_count < accepted + 3) @(posedge clk);
    wait_cycles(5);

    apb_write(REG_BIST_CMD, BIST_START);
    start = cycle;
    expect_accept_low = 1'b1;
    watch_done_clean[tag] = 1'b1;
    watch_done_clean_what = what;
    watch_done_clean_rule = "expected 0 for an open tag, which completes before March C- (Interface Reference, section 12)";
    wait_cycles(delay);
    for (int beat = 3; beat < 6; beat++) begin
      rsp_beat(STREAM_BASE + 40 + beat, tag, beat == 5);
    end

    forever begin
      if (cycle - start > BIST_OPERATIONS_PER_BANK - 200) begin
        expect_accept_low = 1'b0;
      end
      poll_start = cycle;
      apb_read(REG_BIST_STATUS, status);
      if (status[1]) begin
        break;
      end
      if (cycle - start > 2 * BIST_OPERATIONS_PER_BANK + delay) begin
        model.fail($sformatf("%s: BIST not done after %0d cycles", what, cycle - start));
        break;
      end
    end
    expect_accept_low = 1'b0;

    // A read takes its snapshot within 30 cycles of its start, so with
    // March C- after the tag the read that shows DONE starts at least
    // 2,530 cycles after the completion. The bound leaves 70 cycles more.
    if (tag_busy[tag]) begin
      model.fail($sformatf("%s: BIST_STATUS reads DONE before tag %0d completed, open tags must complete before March C- runs (Interface Reference, section 12)",
                           what, tag));
    end else if (poll_start - done_accept_edge[tag] < BIST_OPERATIONS_PER_BANK - 100) begin
      model.fail($sformatf("%s: BIST_STATUS reads DONE %0d cycles after tag %0d completed, so March C- (%0d operations a bank) ran before the open tag had landed (Interface Reference, section 12)",
                           what, cycle - done_accept_edge[tag], tag, BIST_OPERATIONS_PER_BANK));
    end
    if (status[2:0] !== 3'b010) begin
      model.fail($sformatf("%s: BIST_STATUS %08h", what, status));
    end
    apb_read(REG_BIST_FAIL, fails);
    if (fails !== 32'h0) begin
      model.fail($sformatf("%s: BIST_FAIL %08h", what, fails));
    end
    wait_idle(800, what);
    watch_done_clean[tag] = 1'b0;

    // BIST leaves zeros, the tag's lines included
    model.memory.all_zero();
    axi_read(STREAM_BASE + 40, 6);
    wait_idle(200, {what, " zeros"});
  endtask

  task automatic bist_open_tag_case();
    $display("case bist/bist_open_tag");
    bist_open_tag_point(40);
    bist_open_tag_point(400);
    axi_sweep(STREAM_BASE, 64, "bist/bist_open_tag zeros");
  endtask

  // ===================================================================
  // Case bist/bist_new_tag_ahead
  // ===================================================================

  // The DONE bound counts from the new tag's first accepted beat. It
  // allows about 2,600 cycles to DONE, as from START on a quiet gateway,
  // and two reads of BIST_STATUS of up to 80 cycles each, because the read
  // under way when DONE rises can still show BUSY.
  localparam int NEW_TAG_DONE_CYCLES = 2600 + 2 * 80;

  int held_tag = -1;
  int held_tag_edge;

  always @(posedge clk) begin
    if (rsp_valid && rsp_ready === 1'b1 && int'(rsp_tag) == held_tag && held_tag_edge < 0) begin
      held_tag_edge = cycle;
    end
  end

  // A whole line that landed after the BIST's zeros
  function automatic void model_line_after_bist(int line, logic [511:0] data);
    int id;
    id = model.memory.new_id();
    for (int s = 0; s < SLICES; s++) begin
      model.memory.add_write(id, SOURCE_STREAM, cycle, word_of_lane(line, s), data[64*s +: 64], 8'hFF);
    end
    model.memory.confirm(id);
  endfunction

  // An open tag's first three beats land and BIST_CMD START follows. A new
  // tag's beats are then offered ahead of the open tag's last three, so
  // the open tag's last beat can only come once the BIST is over.
  task automatic bist_new_tag_ahead_point(int new_beats, output bit bist_ended);
    logic [511:0] open_data[6];
    logic [511:0] new_data[4];
    logic [31:0]  status;
    logic [31:0]  fails;
    string        what;
    int           open_tag;
    int           new_tag;
    int           accepted;
    int           command;
    int           start;
    int           done_edge;

    if (new_beats == 1) begin
      what = "bist/bist_new_tag_ahead, new tag of 1 beat";
    end else begin
      what = $sformatf("bist/bist_new_tag_ahead, new tag of %0d beats", new_beats);
    end
    foreach (open_data[beat]) begin
      open_data[beat] = random_line();
    end
    foreach (new_data[beat]) begin
      new_data[beat] = random_line();
    end

    // Open tag, last three beats held back
    take_tag(open_tag);
    accepted = rsp_count;
    for (int beat = 0; beat < 3; beat++) begin
      rsp_beat_data(STREAM_BASE + 48 + beat, open_tag, 1'b0, open_data[beat], '1);
    end
    while (rsp_count < accepted + 3) @(posedge clk);
    wait_cycles(5);

    // START takes effect within the write, so no sooner than its start
    command = cycle;
    apb_write(REG_BIST_CMD, BIST_START);
    start = cycle;
    expect_accept_low = 1'b1;
    check_register(REG_BIST_STATUS, BIST_BUSY, {what, ", open tag waited for"});

    // New tag ahead of the open tag's last beats
    take_tag(new_tag);
    done_accept_edge[open_tag] = -1;
    done_accept_edge[new_tag]  = -1;
    watch_done_clean[open_tag] = 1'b1;
    watch_done_clean[new_tag]  = 1'b1;
    watch_done_clean_what = what;
    watch_done_clean_rule = "expected 0 with no beat of the tag dropped (Interface Reference, sections 4.3 and 12)";
    held_tag_edge = -1;
    held_tag      = new_tag;
    for (int beat = 0; beat < new_beats; beat++) begin
      rsp_beat_data(STREAM_BASE + 56 + beat, new_tag, beat == new_beats - 1, new_data[beat], '1);
    end
    for (int beat = 3; beat < 6; beat++) begin
      rsp_beat_data(STREAM_BASE + 48 + beat, open_tag, beat == 5, open_data[beat], '1);
    end
    while (held_tag_edge < 0 && cycle - start < 400) @(posedge clk);
    held_tag = -1;
    if (held_tag_edge < 0) begin
      model.fail($sformatf("%s: the case did not run, no beat of new tag %0d taken within 400 cycles of START", what,
                           new_tag));
      held_tag_edge = cycle;
    end

    // DONE with the open tag still owing its last beat
    done_edge = -1;
    while (done_edge < 0 && cycle - held_tag_edge <= NEW_TAG_DONE_CYCLES) begin
      if (cycle - start > BIST_OPERATIONS_PER_BANK - 200) begin
        expect_accept_low = 1'b0;
      end
      apb_read(REG_BIST_STATUS, status);
      if (status[1]) begin
        done_edge = cycle;
      end
    end
    expect_accept_low = 1'b0;
    bist_ended = done_edge >= 0;
    if (done_edge < 0 || done_edge - held_tag_edge > NEW_TAG_DONE_CYCLES) begin
      model.fail($sformatf("%s: BIST_STATUS %08h %0d cycles after the first beat of new tag %0d was taken at edge %0d, with tag %0d owing its last beat behind it, expected DONE within %0d cycles, as BIST stops waiting for an open tag once a beat of a new tag is held (Interface Reference, section 12)",
                           what, status, cycle - held_tag_edge, new_tag, held_tag_edge, open_tag, NEW_TAG_DONE_CYCLES));
    end
    if (!bist_ended) begin
      watch_done_clean[open_tag] = 1'b0;
      watch_done_clean[new_tag]  = 1'b0;
      return;
    end
    if (status[2:0] !== 3'b010) begin
      model.fail($sformatf("%s: BIST_STATUS %08h", what, status));
    end
    apb_read(REG_BIST_FAIL, fails);
    if (fails !== 32'h0) begin
      model.fail($sformatf("%s: BIST_FAIL %08h", what, fails));
    end

    // Both tags complete after the BIST, in the order of their last beats
    wait_idle(800, what);
    watch_done_clean[open_tag] = 1'b0;
    watch_done_clean[new_tag]  = 1'b0;
    if (done_accept_edge[new_tag] < command + BIST_OPERATIONS_PER_BANK
        || done_accept_edge[open_tag] < command + BIST_OPERATIONS_PER_BANK) begin
      model.fail($sformatf("%s: completions of new tag %0d and open tag %0d taken at edges %0d and %0d, START written from edge %0d, expected both after the BIST, which takes at least %0d cycles from START (Interface Reference, section 12)",
                           what, new_tag, open_tag, done_accept_edge[new_tag], done_accept_edge[open_tag], command,
                           BIST_OPERATIONS_PER_BANK));
    end else if (done_accept_edge[open_tag] <= done_accept_edge[new_tag]) begin
      model.fail($sformatf("%s: open tag %0d completed at edge %0d, new tag %0d at edge %0d, expected the order of their last beats (Interface Reference, section 6)",
                           what, open_tag, done_accept_edge[open_tag], new_tag, done_accept_edge[new_tag]));
    end
    $display("%s: new tag's first beat taken %0d cycles after the START write began, DONE read %0d cycles after that beat, completions %0d and %0d cycles after the write began",
             what, held_tag_edge - command, done_edge - held_tag_edge, done_accept_edge[new_tag] - command,
             done_accept_edge[open_tag] - command);

    // The BIST's zeros, then the beats that landed after it
    model.memory.all_zero();
    for (int beat = 3; beat < 6; beat++) begin
      model_line_after_bist(STREAM_BASE + 48 + beat, open_data[beat]);
    end
    for (int beat = 0; beat < new_beats; beat++) begin
      model_line_after_bist(STREAM_BASE + 56 + beat, new_data[beat]);
    end
    axi_read(STREAM_BASE + 48, 16);
    wait_idle(200, {what, " lines"});
  endtask

  task automatic bist_new_tag_ahead_case();
    bit bist_ended;
    $display("case bist/bist_new_tag_ahead");
    bist_new_tag_ahead_point(1, bist_ended);
    if (bist_ended) begin
      bist_new_tag_ahead_point(4, bist_ended);
    end
    if (bist_ended) begin
      axi_sweep(STREAM_BASE, 64, "bist/bist_new_tag_ahead lines");
    end
  endtask

  // ===================================================================
  // Case resets/apb_core_reset
  // ===================================================================

  int apb_reset_okay;
  int apb_reset_refused;

  // rst_n falls the given time after PSEL of a write rises and is low for
  // five cycles. The write either acts and ends with OKAY, or ends with
  // PSLVERR and leaves the reset value.
  task automatic apb_core_reset_point(logic [11:0] address, logic [31:0] data, logic [31:0] reset_value,
                                      real delay_ns);
    logic [31:0] unused;
    logic [31:0] value;
    logic [31:0] mask;
    logic        slverr;
    bit          aborted;
    string       what;

    what = $sformatf("resets/apb_core_reset, write of %08h to %03h, rst_n %0.1f ns after PSEL", data, address,
                     delay_ns);
    stability_on    = 1'b0;
    apb_setup_early = 1'b1;
    fork
      apb_transfer(1'b1, address, data, 4'hF, unused, slverr, aborted);
      begin
        @(posedge apb_psel);
        #(delay_ns);
        rst_n = 1'b0;
        fork
          begin
            #(5.0 * period_ns);
            rst_n = 1'b1;
          end
          begin
            @(posedge clk);
            @(posedge clk);
            @(negedge clk);
            expect_outputs_low = 1'b1;
            model.core_reset();
          end
        join

        @(posedge clk);
        @(posedge clk);
        reset_release_edge = cycle;
        phase_expect       = EXPECT_ERROR;
        fence_confirms     = 1'b0;
        fence_next_cycle   = 1'b1;
        @(negedge clk);
        expect_outputs_low = 1'b0;
        stability_on       = 1'b1;
      end
    join
    apb_setup_early = 1'b0;
    wait_for_on(600, what);

    apb_read(address, value);
    mask = reg_field_mask(address);
    if (aborted) begin
      model.fail($sformatf("%s: the case did not run, the transfer was abandoned", what));
    end else if (slverr === 1'b0) begin
      apb_reset_okay++;
      if ((value & mask) !== (data & mask)) begin
        model.fail($sformatf("%s: ended with OKAY but the register reads %08h; a command across the handshake is never lost (Specification, section 5.2)",
                             what, value));
      end
    end else begin
      apb_reset_refused++;
      if ((value & mask) !== (reset_value & mask)) begin
        model.fail($sformatf("%s: ended with PSLVERR but the register reads %08h, not its reset value %08h; a write that ends with PSLVERR has changed nothing (Integration Notes, section 8; Interface Reference, section 11.1)",
                             what, value, reset_value));
      end
    end
  endtask

  task automatic apb_core_reset_case();
    apb_reset_okay    = 0;
    apb_reset_refused = 0;
    $display("case resets/apb_core_reset");
    for (int step = 0; step <= 20; step++) begin
      apb_core_reset_point(REG_PWR_SETTLE, 32'h4E, PWR_SETTLE_RESET, 2.0 + 0.1 * step);
    end
    for (int step = 0; step <= 20; step++) begin
      apb_core_reset_point(REG_PWR_TIMEOUT, 32'h2345, PWR_TIMEOUT_RESET, 2.0 + 0.1 * step);
    end
    $display("writes across a core reset: %0d ended with OKAY and acted, %0d with PSLVERR", apb_reset_okay,
             apb_reset_refused);
    if (apb_reset_refused == 0) begin
      model.fail("resets/apb_core_reset: no write ended with PSLVERR, the reset did not meet the transfer");
    end
  endtask

  // ===================================================================
  // Main sequence
  // ===================================================================

  // Each run is a process of its own, to keep the simulator's build small
  bit run_started = 1'b0;
  bit run_done    = 1'b0;

  initial begin
    wait (run_started);
    case (test_name)
      "ports", "registers", "fence", "stalls", "power_cycle", "power_loss", "resets", "bist", "latency",
      "throughput", "workload", "model_cases": ;
      "loss_late_aw", "loss_tag_reuse", "loss_done_err", "drain_open_tag", "bist_open_tag", "bist_new_tag_ahead",
      "apb_core_reset": ;
      default: begin
        model.fail($sformatf("unknown run %s", test_name));
        run_done = 1'b1;
      end
    endcase
  end

  initial begin wait (run_started); if (test_name == "ports")          begin test_ports();          run_done = 1'b1; end end
  initial begin wait (run_started); if (test_name == "registers")      begin test_registers();      run_done = 1'b1; end end
  initial begin wait (run_started); if (test_name == "fence")          begin test_fence();          run_done = 1'b1; end end
  initial begin wait (run_started); if (test_name == "stalls")         begin test_stalls();         run_done = 1'b1; end end
  initial begin wait (run_started); if (test_name == "power_cycle")    begin test_power_cycle();    run_done = 1'b1; end end
  initial begin wait (run_started); if (test_name == "power_loss")     begin test_power_loss();     run_done = 1'b1; end end
  initial begin wait (run_started); if (test_name == "resets")         begin test_resets();         run_done = 1'b1; end end
  initial begin wait (run_started); if (test_name == "bist")           begin test_bist();           run_done = 1'b1; end end
  initial begin wait (run_started); if (test_name == "latency")        begin test_latency();        run_done = 1'b1; end end
  initial begin wait (run_started); if (test_name == "throughput")     begin test_throughput();     run_done = 1'b1; end end
  initial begin wait (run_started); if (test_name == "workload")       begin test_workload();       run_done = 1'b1; end end
  initial begin wait (run_started); if (test_name == "model_cases")    begin test_model_cases();    run_done = 1'b1; end end

  // Cases of the power_loss, power_cycle, resets and bist runs, alone.
  // A run reports only its first error, so a later case is run by itself
  // to see whether it fails too.
  initial begin wait (run_started); if (test_name == "loss_late_aw")       begin loss_late_aw_case();       run_done = 1'b1; end end
  initial begin wait (run_started); if (test_name == "loss_tag_reuse")     begin loss_tag_reuse_case();     run_done = 1'b1; end end
  initial begin wait (run_started); if (test_name == "loss_done_err")      begin loss_done_err_case();      run_done = 1'b1; end end
  initial begin wait (run_started); if (test_name == "drain_open_tag")     begin drain_open_tag_case();     run_done = 1'b1; end end
  initial begin wait (run_started); if (test_name == "apb_core_reset")     begin apb_core_reset_case();     run_done = 1'b1; end end
  initial begin wait (run_started); if (test_name == "bist_open_tag")      begin bist_open_tag_case();      run_done = 1'b1; end end
  initial begin wait (run_started); if (test_name == "bist_new_tag_ahead") begin bist_new_tag_ahead_case(); run_done = 1'b1; end end

  initial begin : main
    rst_n       = 1'b0;
    apb_rst_n   = 1'b0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    fence_req   = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    apb_pstrb   = '0;
    apb_pprot   = '0;
    reset_release_edge = 0;
    good_rise_edge     = 0;
    foreach (tag_busy[t]) begin
      tag_busy[t] = 1'b0;
    end
    foreach (core_port_accepts[p]) begin
      core_port_accepts[p] = 0;
    end

    // Both resets, then the automatic power-up
    #(20 * period_ns);
    apb_rst_n = 1'b1;
    #(3.3 * period_ns);
    rst_n = 1'b1;
    wait_cycles(3);
    monitor_on   = 1'b1;
    phase_expect = EXPECT_EITHER;
    wait_for_on(600, "power-up after reset");
    $display("run %s, seed %0d, clk period %0.3f ns, ports ready at cycle %0d", test_name, seed, period_ns, on_edge);

    run_started = 1'b1;
    wait (run_done);

    wait_idle(3000, "end of run");
    $display("run %s ended at cycle %0d: %0d AW, %0d W, %0d AR, %0d R, %0d response beats, %0d core requests, %0d fences",
             test_name, cycle, aw_count, w_count, ar_count, r_count, rsp_count, core_count, fence_count);
    end_run();
  end
