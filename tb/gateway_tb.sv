// =====================================================================
// gateway_tb.sv
// Self-checking top-level testbench of the gateway
// =====================================================================

`timescale 1ns / 1ps

module gateway_tb;

  import gateway_ref_pkg::*;

  // ===================================================================
  // Design ports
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
  // Run control
  // ===================================================================

  gateway_model model;
  string        test_name;
  int           seed;
  real          period_ns;
  int           cycle = 0;
  int           watchdog_cycles;
  bit           finished;

  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "ports";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 10);
    watchdog_cycles = 40000;
    finished        = 1'b0;
  end

  // ===================================================================
  // Clocks
  // ===================================================================

  initial begin
    clk   = 1'b0;
    #(0.1);
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // APB clock is offset so that its edges never meet clk's
  initial begin
    apb_clk = 1'b0;
    #(0.37);
    forever begin
      #5.0 apb_clk = ~apb_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ===================================================================
  // Board regulator
  // ===================================================================

  // The rail follows pwr_sw_off_req after settable delays. A rail fault
  // removes it until the gateway has raised its request.
  real regulator_drop_ns;
  real regulator_rise_ns;
  bit  regulator_stuck_on;
  bit  regulator_stuck_off;
  bit  rail_on;
  bit  rail_fault;
  bit  good_glitch;
  real drop_timer;
  real rise_timer;

  initial begin
    regulator_drop_ns   = 30.0;
    regulator_rise_ns   = 30.0;
    regulator_stuck_on  = 1'b0;
    regulator_stuck_off = 1'b0;
    rail_on             = 1'b1;
    rail_fault          = 1'b0;
    good_glitch         = 1'b0;
    drop_timer          = 0.0;
    rise_timer          = 0.0;
    pwr_sw_good         = 1'b1;
    #(0.23);
    forever begin
      #0.5;
      if (rail_fault) begin
        rail_on = 1'b0;
        if (pwr_sw_off_req === 1'b1) begin
          rail_fault = 1'b0;
        end
      end else if (pwr_sw_off_req === 1'b1 && rail_on) begin
        drop_timer += 0.5;
        if (drop_timer >= regulator_drop_ns && !regulator_stuck_on) begin
          rail_on = 1'b0;
        end
      end else if (pwr_sw_off_req !== 1'b1 && !rail_on) begin
        rise_timer += 0.5;
        if (rise_timer >= regulator_rise_ns && !regulator_stuck_off) begin
          rail_on = 1'b1;
        end
      end
      if (pwr_sw_off_req !== 1'b1 || !rail_on) begin
        drop_timer = 0.0;
      end
      if (pwr_sw_off_req === 1'b1 || rail_on) begin
        rise_timer = 0.0;
      end
      pwr_sw_good = rail_on && !good_glitch;
    end
  end

  `include "gateway_tb_drivers.svh"
  `include "gateway_tb_monitor.svh"
  `include "gateway_tb_tests.svh"

endmodule
