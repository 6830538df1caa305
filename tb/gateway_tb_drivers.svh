// =====================================================================
// gateway_tb_drivers.svh
// Port drivers, regulator controls and APB transfers
// =====================================================================

  // ===================================================================
  // Transfer items
  // ===================================================================

  typedef struct packed {
    logic [5:0]   id;
    logic [15:0]  address;
    logic [7:0]   length;
    logic [2:0]   size;
    logic [1:0]   burst;
    int           gap;
  } address_item_t;

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  strobe;
    logic         last;
    int           gap;
  } w_item_t;

  typedef struct packed {
    logic [9:0]   line;
    logic [511:0] data;
    logic [63:0]  strobe;
    logic [5:0]   tag;
    logic         last;
    int           gap;
  } rsp_item_t;

  typedef struct packed {
    logic         write_enable;
    logic [9:0]   address;
    logic [63:0]  data;
    logic [7:0]   enables;
    int           gap;
  } core_item_t;

  address_item_t aw_queue[$];
  address_item_t ar_queue[$];
  w_item_t       w_queue[$];
  rsp_item_t     rsp_queue[$];
  core_item_t    core_queue[CORE_PORTS][$];

  // Percent of cycles in which each response ready is high
  int bready_percent    = 100;
  int rready_percent    = 100;
  int done_ready_percent = 100;

  // Drop every valid and queued item, as a neighbour abandons transfers
  bit abandon_clk       = 1'b0;
  bit abandon_apb       = 1'b0;

  // ===================================================================
  // Random data
  // ===================================================================

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [63:0] random_strobe(int full_percent);
    logic [63:0] value;
    if ($urandom_range(99) < full_percent) begin
      return '1;
    end
    value = {$urandom(), $urandom()};
    return value;
  endfunction

  // ===================================================================
  // AXI write address, write data and read address
  // ===================================================================

  initial begin : aw_driver
    bit taken;
    s_axi_awvalid = 1'b0;
    s_axi_awid    = '0;
    s_axi_awaddr  = '0;
    s_axi_awlen   = '0;
    s_axi_awsize  = '0;
    s_axi_awburst = '0;
    forever begin
      @(posedge clk);
      taken = s_axi_awvalid && s_axi_awready === 1'b1;
      @(negedge clk);
      if (taken || abandon_clk) begin
        s_axi_awvalid = 1'b0;
      end
      if (abandon_clk) begin
        aw_queue.delete();
      end else if (!s_axi_awvalid && aw_queue.size() > 0) begin
        if (aw_queue[0].gap > 0) begin
          aw_queue[0].gap--;
        end else begin
          s_axi_awid    = aw_queue[0].id;
          s_axi_awaddr  = aw_queue[0].address;
          s_axi_awlen   = aw_queue[0].length;
          s_axi_awsize  = aw_queue[0].size;
          s_axi_awburst = aw_queue[0].burst;
          s_axi_awvalid = 1'b1;
          void'(aw_queue.pop_front());
        end
      end
    end
  end

  initial begin : w_driver
    bit taken;
    s_axi_wvalid = 1'b0;
    s_axi_wdata  = '0;
    s_axi_wstrb  = '0;
    s_axi_wlast  = 1'b0;
    forever begin
      @(posedge clk);
      taken = s_axi_wvalid && s_axi_wready === 1'b1;
      @(negedge clk);
      if (taken || abandon_clk) begin
        s_axi_wvalid = 1'b0;
      end
      if (abandon_clk) begin
        w_queue.delete();
      end else if (!s_axi_wvalid && w_queue.size() > 0) begin
        if (w_queue[0].gap > 0) begin
          w_queue[0].gap--;
        end else begin
          s_axi_wdata  = w_queue[0].data;
          s_axi_wstrb  = w_queue[0].strobe;
          s_axi_wlast  = w_queue[0].last;
          s_axi_wvalid = 1'b1;
          void'(w_queue.pop_front());
        end
      end
    end
  end

  initial begin : ar_driver
    bit taken;
    s_axi_arvalid = 1'b0;
    s_axi_arid    = '0;
    s_axi_araddr  = '0;
    s_axi_arlen   = '0;
    s_axi_arsize  = '0;
    s_axi_arburst = '0;
    forever begin
      @(posedge clk);
      taken = s_axi_arvalid && s_axi_arready === 1'b1;
      @(negedge clk);
      if (taken || abandon_clk) begin
        s_axi_arvalid = 1'b0;
      end
      if (abandon_clk) begin
        ar_queue.delete();
      end else if (!s_axi_arvalid && ar_queue.size() > 0) begin
        if (ar_queue[0].gap > 0) begin
          ar_queue[0].gap--;
        end else begin
          s_axi_arid    = ar_queue[0].id;
          s_axi_araddr  = ar_queue[0].address;
          s_axi_arlen   = ar_queue[0].length;
          s_axi_arsize  = ar_queue[0].size;
          s_axi_arburst = ar_queue[0].burst;
          s_axi_arvalid = 1'b1;
          void'(ar_queue.pop_front());
        end
      end
    end
  end

  // ===================================================================
  // Response stream
  // ===================================================================

  initial begin : rsp_driver
    bit taken;
    rsp_valid = 1'b0;
    rsp_addr  = '0;
    rsp_data  = '0;
    rsp_strb  = '0;
    rsp_tag   = '0;
    rsp_last  = 1'b0;
    forever begin
      @(posedge clk);
      taken = rsp_valid && rsp_ready === 1'b1;
      @(negedge clk);
      if (taken || abandon_clk) begin
        rsp_valid = 1'b0;
      end
      if (abandon_clk) begin
        rsp_queue.delete();
      end else if (!rsp_valid && rsp_queue.size() > 0) begin
        if (rsp_queue[0].gap > 0) begin
          rsp_queue[0].gap--;
        end else begin
          rsp_addr  = rsp_queue[0].line;
          rsp_data  = rsp_queue[0].data;
          rsp_strb  = rsp_queue[0].strobe;
          rsp_tag   = rsp_queue[0].tag;
          rsp_last  = rsp_queue[0].last;
          rsp_valid = 1'b1;
          void'(rsp_queue.pop_front());
        end
      end
    end
  end

  // ===================================================================
  // Response readies
  // ===================================================================

  initial begin : ready_driver
    s_axi_bready   = 1'b1;
    s_axi_rready   = 1'b1;
    rsp_done_ready = 1'b1;
    forever begin
      @(negedge clk);
      s_axi_bready   = $urandom_range(99) < bready_percent;
      s_axi_rready   = $urandom_range(99) < rready_percent;
      rsp_done_ready = $urandom_range(99) < done_ready_percent;
    end
  end

  // ===================================================================
  // Core ports
  // ===================================================================

  initial begin : core_driver
    logic [CORE_PORTS-1:0] taken;
    core_valid = '0;
    core_we    = '0;
    core_addr  = '0;
    core_wdata = '0;
    core_be    = '0;
    forever begin
      @(posedge clk);
      for (int p = 0; p < CORE_PORTS; p++) begin
        taken[p] = core_valid[p] && core_ready[p] === 1'b1;
      end
      @(negedge clk);
      for (int p = 0; p < CORE_PORTS; p++) begin
        if (taken[p] || abandon_clk) begin
          core_valid[p] = 1'b0;
        end
        if (abandon_clk) begin
          core_queue[p].delete();
        end else if (!core_valid[p] && core_queue[p].size() > 0) begin
          if (core_queue[p][0].gap > 0) begin
            core_queue[p][0].gap--;
          end else begin
            core_we[p]             = core_queue[p][0].write_enable;
            core_addr[10*p +: 10]  = core_queue[p][0].address;
            core_wdata[64*p +: 64] = core_queue[p][0].data;
            core_be[8*p +: 8]      = core_queue[p][0].enables;
            core_valid[p]          = 1'b1;
            void'(core_queue[p].pop_front());
          end
        end
      end
    end
  end

  // ===================================================================
  // Traffic routines
  // ===================================================================

  function automatic logic [15:0] line_address(int line);
    return 16'(line << 6);
  endfunction

  function automatic void axi_write(int line, int beats, logic [1:0] burst = BURST_INCR,
                                    int full_percent = 100, int gap = 0, logic [2:0] size = 3'd6);
    address_item_t address_item;
    w_item_t       beat_item;
    address_item.id      = 6'($urandom());
    address_item.address = line_address(line) | 16'($urandom_range(63));
    address_item.length  = 8'(beats - 1);
    address_item.size    = size;
    address_item.burst   = burst;
    address_item.gap     = gap;
    aw_queue.push_back(address_item);
    for (int beat = 0; beat < beats; beat++) begin
      beat_item.data   = random_line();
      beat_item.strobe = random_strobe(full_percent);
      beat_item.last   = beat == beats - 1;
      beat_item.gap    = 0;
      w_queue.push_back(beat_item);
    end
  endfunction

  function automatic void axi_read(int line, int beats, logic [1:0] burst = BURST_INCR, int gap = 0,
                                   logic [2:0] size = 3'd6);
    address_item_t address_item;
    address_item.id      = 6'($urandom());
    address_item.address = line_address(line) | 16'($urandom_range(63));
    address_item.length  = 8'(beats - 1);
    address_item.size    = size;
    address_item.burst   = burst;
    address_item.gap     = gap;
    ar_queue.push_back(address_item);
  endfunction

  function automatic void rsp_beat(int line, int tag, bit last, logic [63:0] strobe = '1, int gap = 0);
    rsp_item_t item;
    item.line   = 10'(line);
    item.data   = random_line();
    item.strobe = strobe;
    item.tag    = 6'(tag);
    item.last   = last;
    item.gap    = gap;
    rsp_queue.push_back(item);
  endfunction

  function automatic void rsp_beat_data(int line, int tag, bit last, logic [511:0] data, logic [63:0] strobe);
    rsp_item_t item;
    item.line   = 10'(line);
    item.data   = data;
    item.strobe = strobe;
    item.tag    = 6'(tag);
    item.last   = last;
    item.gap    = 0;
    rsp_queue.push_back(item);
  endfunction

  function automatic void core_write(int port, int address, logic [63:0] data, logic [7:0] enables = 8'hFF,
                                     int gap = 0);
    core_item_t item;
    item.write_enable = 1'b1;
    item.address      = 10'(address);
    item.data         = data;
    item.enables      = enables;
    item.gap          = gap;
    core_queue[port].push_back(item);
  endfunction

  function automatic void core_read(int port, int address, int gap = 0);
    core_item_t item;
    item.write_enable = 1'b0;
    item.address      = 10'(address);
    item.data         = '0;
    item.enables      = '0;
    item.gap          = gap;
    core_queue[port].push_back(item);
  endfunction

  // Tags in use by the bench, freed when their completion is accepted
  bit tag_busy[TAGS];

  task automatic take_tag(output int tag);
    int start;
    start = $urandom_range(TAGS - 1);
    forever begin
      for (int i = 0; i < TAGS; i++) begin
        if (!tag_busy[(start + i) % TAGS]) begin
          tag = (start + i) % TAGS;
          tag_busy[tag] = 1'b1;
          return;
        end
      end
      @(negedge clk);
    end
  endtask

  // A fetch of several lines under one tag
  task automatic rsp_fetch(int line, int beats, int full_percent = 100, int gap = 0);
    int tag;
    take_tag(tag);
    for (int beat = 0; beat < beats; beat++) begin
      rsp_beat((line + beat) % LINES, tag, beat == beats - 1, random_strobe(full_percent), beat == 0 ? gap : 0);
    end
  endtask

  function automatic bit drivers_idle(bit include_core);
    return aw_queue.size() == 0 && w_queue.size() == 0 && ar_queue.size() == 0 && rsp_queue.size() == 0
           && !s_axi_awvalid && !s_axi_wvalid && !s_axi_arvalid && !rsp_valid
           && (!include_core || core_drivers_idle());
  endfunction

  function automatic bit core_drivers_idle();
    for (int p = 0; p < CORE_PORTS; p++) begin
      if (core_queue[p].size() > 0 || core_valid[p]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait until every queued transfer is sent and answered. Long waits
  // are served by one process, so that callers stay small.
  bit    idle_request = 1'b0;
  bit    idle_reply   = 1'b0;
  int    idle_limit;
  string idle_what;
  bit    idle_core;

  task automatic wait_idle(int limit, string what, bit include_core = 1'b1);
    idle_limit   = limit;
    idle_what    = what;
    idle_core    = include_core;
    idle_request = 1'b1;
    wait (idle_reply);
    idle_reply   = 1'b0;
  endtask

  initial begin : idle_server
    int start;
    forever begin
      wait (idle_request);
      idle_request = 1'b0;
      start = cycle;
      while (!(drivers_idle(idle_core) && model.idle())) begin
        @(posedge clk);
        if (cycle - start > idle_limit) begin
          model.fail($sformatf("%s: not idle after %0d cycles (%s; queues AW %0d W %0d AR %0d rsp %0d, core %b)",
                               idle_what, idle_limit, model.open_work(), aw_queue.size(), w_queue.size(),
                               ar_queue.size(), rsp_queue.size(), core_valid));
          break;
        end
      end
      @(negedge clk);
      idle_reply = 1'b1;
    end
  end

  // ===================================================================
  // Fence
  // ===================================================================

  int    fence_wait;
  bit    fence_request = 1'b0;
  bit    fence_reply   = 1'b0;
  int    fence_limit;
  string fence_what;

  task automatic fence(int limit, string what);
    fence_limit   = limit;
    fence_what    = what;
    fence_request = 1'b1;
    wait (fence_reply);
    fence_reply   = 1'b0;
  endtask

  initial begin : fence_server
    int start;
    forever begin
      wait (fence_request);
      fence_request = 1'b0;
      @(negedge clk);
      fence_req = 1'b1;
      start = cycle;
      forever begin
        @(posedge clk);
        if (fence_ack === 1'b1) begin
          break;
        end
        if (cycle - start > fence_limit) begin
          model.fail($sformatf("%s: no fence_ack within %0d cycles", fence_what, fence_limit));
          break;
        end
      end
      fence_wait = cycle - start;
      @(negedge clk);
      fence_req   = 1'b0;
      fence_reply = 1'b1;
    end
  end

  // ===================================================================
  // APB
  // ===================================================================

  int          apb_last_cycles;
  bit          apb_request = 1'b0;
  bit          apb_reply   = 1'b0;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [3:0]  apb_request_strobe;
  logic [31:0] apb_reply_data;
  logic        apb_reply_slverr;
  bit          apb_reply_aborted;

  // Setup phase driven just after a rising edge of apb_clk, not at the
  // falling edge, for the cases that time an event against it
  bit          apb_setup_early = 1'b0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data, output logic slverr,
                              output bit aborted);
    apb_request_write   = write;
    apb_request_address = address;
    apb_request_data    = data;
    apb_request_strobe  = strobe;
    apb_request         = 1'b1;
    wait (apb_reply);
    apb_reply = 1'b0;
    read_data = apb_reply_data;
    slverr    = apb_reply_slverr;
    aborted   = apb_reply_aborted;
  endtask

  initial begin : apb_server
    forever begin
      wait (apb_request);
      apb_request = 1'b0;
      apb_transfer_now(apb_request_write, apb_request_address, apb_request_data, apb_request_strobe, apb_reply_data,
                       apb_reply_slverr, apb_reply_aborted);
      apb_reply = 1'b1;
    end
  end

  task automatic apb_transfer_now(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input logic [3:0] strobe, output logic [31:0] read_data, output logic slverr,
                                  output bit aborted);
    int cycles;
    aborted = 1'b0;
    if (apb_setup_early) begin
      @(posedge apb_clk);
      #(0.2);
    end else begin
      @(negedge apb_clk);
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : 32'($urandom());
    apb_pstrb   = write ? strobe : 4'h0;
    apb_pprot   = 3'($urandom());
    @(posedge apb_clk);
    cycles = 1;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    forever begin
      @(posedge apb_clk);
      cycles++;
      if (apb_rst_n !== 1'b1 || abandon_apb) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        break;
      end
      if (cycles > 8 * APB_MAX_CYCLES) begin
        model.fail($sformatf("APB %s of %03h: no pready after %0d cycles", write ? "write" : "read", address,
                             cycles));
        aborted = 1'b1;
        break;
      end
    end
    read_data = apb_prdata;
    slverr    = apb_pslverr;
    apb_last_cycles = cycles;
    if (!aborted && cycles > APB_MAX_CYCLES) begin
      model.fail($sformatf("APB %s of %03h took %0d apb_clk cycles, limit %0d", write ? "write" : "read",
                           address, cycles, APB_MAX_CYCLES));
    end
    if (!aborted && ($isunknown(slverr) || (!write && $isunknown(read_data)))) begin
      model.fail($sformatf("APB %s of %03h ended with unknown data or pslverr", write ? "write" : "read", address));
    end
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0,
                           logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    logic        slverr;
    bit          aborted;
    apb_transfer(1'b1, address, data, strobe, unused, slverr, aborted);
    if (!aborted && slverr !== expect_error) begin
      model.fail($sformatf("APB write of %08h to %03h ended with pslverr %b, expected %b", data, address, slverr,
                           expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    logic slverr;
    bit   aborted;
    apb_transfer(1'b0, address, '0, 4'h0, data, slverr, aborted);
    if (!aborted && slverr !== expect_error) begin
      model.fail($sformatf("APB read of %03h ended with pslverr %b, expected %b", address, slverr, expect_error));
    end
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    logic [31:0] mask;
    apb_read(address, data);
    mask = reg_field_mask(address);
    if ((data & mask) !== (expected & mask)) begin
      model.fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, address, data,
                           expected, mask));
    end
  endtask

  task automatic read_power_state(output power_state_e state, output logic [31:0] status);
    apb_read(REG_PWR_STATUS, status);
    state = power_state_e'(status[3:0]);
  endtask

  // Poll PWR_STATUS until the state is reached
  task automatic wait_power_state(power_state_e wanted, int limit_reads, string what);
    power_state_e state;
    logic [31:0]  status;
    for (int i = 0; i < limit_reads; i++) begin
      read_power_state(state, status);
      if (state == wanted) begin
        return;
      end
    end
    model.fail($sformatf("%s: state %0d not reached, PWR_STATUS %08h", what, wanted, status));
  endtask

  task automatic apb_idle_cycles(int count);
    repeat (count) @(posedge apb_clk);
  endtask
