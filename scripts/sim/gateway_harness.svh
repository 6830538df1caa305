// =====================================================================
// gateway_harness.svh
// Gateway instance, clocks, regulator and port tasks
// =====================================================================

// Included inside each top-level harness module, which sets CHECK_NAME
// before the include and prints its own verdict.

  localparam real CLOCK_NS      = 1.0;
  localparam real APB_CLOCK_NS  = 10.0;
  localparam int  WAIT_CYCLES   = 3000;
  localparam int  APB_WAIT      = 64;

  localparam logic [11:0] PWR_CMD    = 12'h004;
  localparam logic [11:0] PWR_STATUS = 12'h008;
  localparam logic [11:0] PWR_ERR    = 12'h00C;

  localparam logic [3:0] STATE_ON    = 4'd4;
  localparam logic [3:0] STATE_OFF   = 4'd7;
  localparam logic [3:0] STATE_FAULT = 4'd8;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // ===================================================================
  // Ports and instance
  // ===================================================================

  logic           clk;
  logic           rst_n;
  logic           apb_clk;
  logic           apb_rst_n;
  wire            pwr_sw_off_req;
  logic           pwr_sw_good;
  logic           scan_en;
  logic           test_mode;
  logic [39:0]    scan_in;
  wire  [39:0]    scan_out;

  logic [5:0]     s_axi_awid;
  logic [15:0]    s_axi_awaddr;
  logic [7:0]     s_axi_awlen;
  logic [2:0]     s_axi_awsize;
  logic [1:0]     s_axi_awburst;
  logic           s_axi_awvalid;
  wire            s_axi_awready;
  logic [511:0]   s_axi_wdata;
  logic [63:0]    s_axi_wstrb;
  logic           s_axi_wlast;
  logic           s_axi_wvalid;
  wire            s_axi_wready;
  wire  [5:0]     s_axi_bid;
  wire  [1:0]     s_axi_bresp;
  wire            s_axi_bvalid;
  logic           s_axi_bready;
  logic [5:0]     s_axi_arid;
  logic [15:0]    s_axi_araddr;
  logic [7:0]     s_axi_arlen;
  logic [2:0]     s_axi_arsize;
  logic [1:0]     s_axi_arburst;
  logic           s_axi_arvalid;
  wire            s_axi_arready;
  wire  [5:0]     s_axi_rid;
  wire  [511:0]   s_axi_rdata;
  wire  [1:0]     s_axi_rresp;
  wire            s_axi_rlast;
  wire            s_axi_rvalid;
  logic           s_axi_rready;

  logic           rsp_valid;
  wire            rsp_ready;
  logic [9:0]     rsp_addr;
  logic [511:0]   rsp_data;
  logic [63:0]    rsp_strb;
  logic [5:0]     rsp_tag;
  logic           rsp_last;
  wire            rsp_done_valid;
  logic           rsp_done_ready;
  wire  [5:0]     rsp_done_tag;
  wire            rsp_done_err;

  logic [15:0]    core_valid;
  wire  [15:0]    core_ready;
  logic [15:0]    core_we;
  logic [159:0]   core_addr;
  logic [1023:0]  core_wdata;
  logic [127:0]   core_be;
  wire  [15:0]    core_rsp_valid;
  wire  [1023:0]  core_rdata;

  logic           fence_req;
  wire            fence_ack;

  logic [11:0]    apb_paddr;
  logic           apb_psel;
  logic           apb_penable;
  logic           apb_pwrite;
  logic [31:0]    apb_pwdata;
  logic [3:0]     apb_pstrb;
  logic [2:0]     apb_pprot;
  wire            apb_pready;
  wire  [31:0]    apb_prdata;
  wire            apb_pslverr;

  gateway dut (.*);

  // ===================================================================
  // Verdict
  // ===================================================================

  int    errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
    $error("%s: %s", CHECK_NAME, message);
  endfunction

  function automatic void note(string message);
    $display("%s: %s", CHECK_NAME, message);
  endfunction

  function automatic void finish_check();
    if (errors == 0) begin
      $display("%s: PASS", CHECK_NAME);
    end else begin
      $display("%s: FAIL, %0d errors, the first: %s", CHECK_NAME, errors, first_error);
    end
    $finish;
  endfunction

  // ===================================================================
  // Clocks
  // ===================================================================

  initial begin
    clk = 1'b0;
    forever begin
      #(CLOCK_NS / 2.0) clk = ~clk;
    end
  end

  // Offset so that no APB edge meets a core clock edge
  initial begin
    apb_clk = 1'b0;
    #(0.37);
    forever begin
      #(APB_CLOCK_NS / 2.0) apb_clk = ~apb_clk;
    end
  end

  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ===================================================================
  // Board regulator
  // ===================================================================

  // The rail follows pwr_sw_off_req after drop_ns or rise_ns. A rail
  // fault removes it at once and keeps it off until the request rises.
  real drop_ns    = 40.0;
  real rise_ns    = 40.0;
  bit  rail_fault = 1'b0;

  initial begin
    real timer;
    timer        = 0.0;
    rail_pkg::rail_on = 1'b1;
    pwr_sw_good  = 1'b1;
    forever begin
      #0.25;
      if (rail_fault) begin
        rail_pkg::rail_on = 1'b0;
        timer = 0.0;
        if (pwr_sw_off_req === 1'b1) begin
          rail_fault = 1'b0;
        end
      end else if (pwr_sw_off_req === 1'b1 && rail_pkg::rail_on) begin
        timer += 0.25;
        if (timer >= drop_ns) begin
          rail_pkg::rail_on = 1'b0;
          timer = 0.0;
        end
      end else if (pwr_sw_off_req !== 1'b1 && !rail_pkg::rail_on) begin
        timer += 0.25;
        if (timer >= rise_ns) begin
          rail_pkg::rail_on = 1'b1;
          timer = 0.0;
        end
      end else begin
        timer = 0.0;
      end
      pwr_sw_good = rail_pkg::rail_on;
    end
  end

  // ===================================================================
  // Idle inputs
  // ===================================================================

  initial begin
    rst_n          = 1'b0;
    apb_rst_n      = 1'b0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;
    s_axi_awid     = '0;
    s_axi_awaddr   = '0;
    s_axi_awlen    = '0;
    s_axi_awsize   = '0;
    s_axi_awburst  = '0;
    s_axi_awvalid  = 1'b0;
    s_axi_wdata    = '0;
    s_axi_wstrb    = '0;
    s_axi_wlast    = 1'b0;
    s_axi_wvalid   = 1'b0;
    s_axi_bready   = 1'b1;
    s_axi_arid     = '0;
    s_axi_araddr   = '0;
    s_axi_arlen    = '0;
    s_axi_arsize   = '0;
    s_axi_arburst  = '0;
    s_axi_arvalid  = 1'b0;
    s_axi_rready   = 1'b1;
    rsp_valid      = 1'b0;
    rsp_addr       = '0;
    rsp_data       = '0;
    rsp_strb       = '0;
    rsp_tag        = '0;
    rsp_last       = 1'b0;
    rsp_done_ready = 1'b1;
    core_valid     = '0;
    core_we        = '0;
    core_addr      = '0;
    core_wdata     = '0;
    core_be        = '0;
    fence_req      = 1'b0;
    apb_paddr      = '0;
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    apb_pwrite     = 1'b0;
    apb_pwdata     = '0;
    apb_pstrb      = '0;
    apb_pprot      = '0;
  end

  // ===================================================================
  // Expected contents
  // ===================================================================

  logic [511:0] expected_line [1024];
  bit           line_known    [1024];

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = $urandom();
    end
    return value;
  endfunction

  // SRAM contents are lost over a power cycle
  function automatic void forget_lines();
    for (int line = 0; line < 1024; line++) begin
      line_known[line] = 1'b0;
    end
  endfunction

  // ===================================================================
  // APB
  // ===================================================================

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    apb_pstrb   = 4'hF;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_WAIT);
    read_data = apb_prdata;
    error     = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      fail($sformatf("APB transfer to 0x%03h got no apb_pready in %0d cycles", address, APB_WAIT));
    end
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] unused;
    logic        error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error !== expect_error) begin
      fail($sformatf("APB write of 0x%08h to 0x%03h ended with PSLVERR %b", data, address, error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("APB read of 0x%03h ended with PSLVERR %b", address, error));
    end
  endtask

  // A run that misses a power state ends there, since every later step
  // would only wait out its own limit.
  task automatic wait_power_state(input logic [3:0] state, input int polls = 200);
    logic [31:0] status;
    for (int poll = 0; poll < polls; poll++) begin
      apb_read(PWR_STATUS, status);
      if (status[3:0] === state) begin
        return;
      end
    end
    fail($sformatf("power state %0d not reached, PWR_STATUS 0x%08h", state, status));
    note("the run ends here");
    finish_check();
  endtask

  // ===================================================================
  // Handshake waits
  // ===================================================================

  // Returns at the rising edge at which the transfer takes place, before
  // the design's registers change.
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

  // ===================================================================
  // AXI
  // ===================================================================

  // With either set, a response may be OKAY or SLVERR, for traffic that a
  // loss of power-good cuts off.
  task automatic axi_write(input logic [5:0] id, input int line, input int beats,
                           input logic [1:0] expected = OKAY, input bit either = 1'b0);
    int waited;
    @(negedge clk);
    s_axi_awid    = id;
    s_axi_awaddr  = 16'(line << 6);
    s_axi_awlen   = 8'(beats - 1);
    s_axi_awsize  = 3'd6;
    s_axi_awburst = 2'd1;
    s_axi_awvalid = 1'b1;
    `WAIT_HIGH(s_axi_awready)
    @(negedge clk);
    s_axi_awvalid = 1'b0;

    for (int beat = 0; beat < beats; beat++) begin
      s_axi_wdata  = random_line();
      s_axi_wstrb  = '1;
      s_axi_wlast  = beat == beats - 1;
      s_axi_wvalid = 1'b1;
      `WAIT_HIGH(s_axi_wready)
      if (expected == OKAY && !either) begin
        expected_line[(line + beat) % 1024] = s_axi_wdata;
        line_known[(line + beat) % 1024]    = 1'b1;
      end else begin
        line_known[(line + beat) % 1024] = 1'b0;
      end
      @(negedge clk);
      s_axi_wvalid = 1'b0;
    end

    `WAIT_HIGH(s_axi_bvalid)
    if (s_axi_bid !== id || (either ? s_axi_bresp !== OKAY && s_axi_bresp !== SLVERR : s_axi_bresp !== expected)) begin
      fail($sformatf("B of write %0d: ID %0d response %0d, expected ID %0d response %0d",
                     id, s_axi_bid, s_axi_bresp, id, expected));
    end
  endtask

  task automatic axi_read(input logic [5:0] id, input int line, input int beats,
                          input logic [1:0] expected = OKAY, input bit either = 1'b0);
    int line_now;
    @(negedge clk);
    s_axi_arid    = id;
    s_axi_araddr  = 16'(line << 6);
    s_axi_arlen   = 8'(beats - 1);
    s_axi_arsize  = 3'd6;
    s_axi_arburst = 2'd1;
    s_axi_arvalid = 1'b1;
    `WAIT_HIGH(s_axi_arready)
    @(negedge clk);
    s_axi_arvalid = 1'b0;

    for (int beat = 0; beat < beats; beat++) begin
      `WAIT_HIGH(s_axi_rvalid)
      line_now = (line + beat) % 1024;
      if (s_axi_rid !== id || s_axi_rlast !== (beat == beats - 1) ||
          (either ? s_axi_rresp !== OKAY && s_axi_rresp !== SLVERR : s_axi_rresp !== expected)) begin
        fail($sformatf("R beat %0d of read %0d: ID %0d response %0d last %b", beat, id,
                       s_axi_rid, s_axi_rresp, s_axi_rlast));
      end
      if (s_axi_rresp === OKAY && line_known[line_now] && s_axi_rdata !== expected_line[line_now]) begin
        fail($sformatf("R beat %0d of read %0d: line %0d holds wrong data", beat, id, line_now));
      end
    end
  endtask

  // ===================================================================
  // Response stream
  // ===================================================================

  task automatic response_beat(input int line, input logic [5:0] tag, input bit expect_error = 1'b0,
                               input bit either = 1'b0);
    @(negedge clk);
    rsp_addr  = 10'(line);
    rsp_data  = random_line();
    rsp_strb  = '1;
    rsp_tag   = tag;
    rsp_last  = 1'b1;
    rsp_valid = 1'b1;
    `WAIT_HIGH(rsp_ready)
    expected_line[line] = rsp_data;
    line_known[line]    = !expect_error && !either;
    @(negedge clk);
    rsp_valid = 1'b0;

    `WAIT_HIGH(rsp_done_valid)
    if (rsp_done_tag !== tag || (!either && rsp_done_err !== expect_error) || $isunknown(rsp_done_err)) begin
      fail($sformatf("completion of tag %0d: tag %0d error %b, expected error %b",
                     tag, rsp_done_tag, rsp_done_err, expect_error));
    end
  endtask

  // ===================================================================
  // Core ports
  // ===================================================================

  // Port p reaches lane p / 2 of line addr
  task automatic core_write(input int port, input int address, input logic [63:0] data);
    @(negedge clk);
    core_we[port]               = 1'b1;
    core_addr[10*port +: 10]    = 10'(address);
    core_wdata[64*port +: 64]   = data;
    core_be[8*port +: 8]        = 8'hFF;
    core_valid[port]            = 1'b1;
    `WAIT_HIGH(core_ready[port])
    expected_line[address][64*(port/2) +: 64] = data;
    @(negedge clk);
    core_valid[port] = 1'b0;
  endtask

  task automatic core_read(input int port, input int address);
    @(negedge clk);
    core_we[port]               = 1'b0;
    core_addr[10*port +: 10]    = 10'(address);
    core_be[8*port +: 8]        = 8'hFF;
    core_valid[port]            = 1'b1;
    `WAIT_HIGH(core_ready[port])
    @(negedge clk);
    core_valid[port] = 1'b0;
    `WAIT_HIGH(core_rsp_valid[port])
    if (line_known[address] && core_rdata[64*port +: 64] !== expected_line[address][64*(port/2) +: 64]) begin
      fail($sformatf("core read of port %0d at %0d returned 0x%016h, expected 0x%016h", port, address,
                     core_rdata[64*port +: 64], expected_line[address][64*(port/2) +: 64]));
    end
  endtask

  // ===================================================================
  // Fence
  // ===================================================================

  task automatic fence();
    @(negedge clk);
    fence_req = 1'b1;
    `WAIT_HIGH(fence_ack)
    @(negedge clk);
    fence_req = 1'b0;
  endtask

  // ===================================================================
  // Traffic round
  // ===================================================================

  // Writes on every port and reads them back. Every line is written
  // before it is read, so no check depends on SRAM contents from before
  // the round. The fence orders the core writes ahead of the reads of the
  // other port of each pair, whose order is otherwise free.
  task automatic traffic_round(input int first_line);
    logic [5:0] id;
    id = 6'(first_line);
    axi_write(id, first_line, 16);
    axi_read(id, first_line, 16);
    response_beat(first_line + 16, 6'(first_line + 1));
    axi_read(id + 6'd1, first_line + 16, 1);
    for (int port = 0; port < 16; port++) begin
      core_write(port, first_line + 17, {$urandom(), $urandom()});
    end
    line_known[first_line + 17] = 1'b1;
    fence();
    for (int port = 0; port < 16; port++) begin
      core_read(port ^ 1, first_line + 17);
    end
    axi_read(id + 6'd2, first_line + 17, 1);
  endtask
