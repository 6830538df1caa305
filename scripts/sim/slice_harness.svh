// =====================================================================
// slice_harness.svh
// Bank slice instance and verdict for slice harnesses
// =====================================================================

// Included inside each slice harness module, which sets CHECK_NAME and
// CLOCK_NS before the include and drives clk itself.

  // ===================================================================
  // Ports and instance
  // ===================================================================

  logic           clk;
  logic           rst_n;
  logic           scan_en;
  logic           test_mode;
  logic [3:0]     scan_in;
  wire  [3:0]     scan_out;

  logic [1:0]     core_valid;
  wire  [1:0]     core_ready;
  logic [1:0]     core_we;
  logic [19:0]    core_addr;
  logic [127:0]   core_wdata;
  logic [15:0]    core_be;
  wire  [1:0]     core_rsp_valid;
  wire  [127:0]   core_rdata;

  logic           gw_axi_valid;
  logic [9:0]     gw_axi_addr;
  logic [63:0]    gw_axi_data;
  logic [7:0]     gw_axi_strb;
  logic           gw_rsp_valid;
  logic [9:0]     gw_rsp_addr;
  logic [63:0]    gw_rsp_data;
  logic [7:0]     gw_rsp_strb;
  logic           gw_rd_valid;
  logic [9:0]     gw_rd_addr;
  wire            gw_rq_valid;
  wire  [63:0]    gw_rq_data;
  logic           gw_rq_pop;
  wire  [3:0]     gw_credit;
  logic           gw_epoch;
  wire            gw_epoch_seen;
  wire  [1:0]     gw_core_busy;
  wire            gw_idle;

  logic           bist_start;
  wire            bist_done;
  wire  [3:0]     bist_fail;

  bank_slice dut (.*);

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
  // Clock and idle inputs
  // ===================================================================

  initial begin
    clk = 1'b0;
    forever begin
      #(CLOCK_NS / 2.0) clk = ~clk;
    end
  end

  initial begin
    rst_n        = 1'b0;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;
    core_valid   = '0;
    core_we      = '0;
    core_addr    = '0;
    core_wdata   = '0;
    core_be      = '0;
    gw_axi_valid = 1'b0;
    gw_axi_addr  = '0;
    gw_axi_data  = '0;
    gw_axi_strb  = '0;
    gw_rsp_valid = 1'b0;
    gw_rsp_addr  = '0;
    gw_rsp_data  = '0;
    gw_rsp_strb  = '0;
    gw_rd_valid  = 1'b0;
    gw_rd_addr   = '0;
    gw_rq_pop    = 1'b0;
    gw_epoch     = 1'b0;
    bist_start   = 1'b0;
  end
