// =====================================================================
// bank_slice_rail_model.sv
// Bank slice that loses its state with the rail
// =====================================================================

`timescale 1ns / 1ps
`default_nettype none

// Stands in for bank_slice in the power-cycle harness. The slice RTL runs
// inside as bank_slice_logic, a copy with the module renamed. While the
// rail is off, or while the slice is held in reset with its clock
// stopped, every output is unknown. When the rail drops, every register
// and SRAM word inside is made unknown and the inputs read unknown until
// the rail returns.
module bank_slice (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          test_mode,
  input  wire [3:0]    scan_in,
  output wire [3:0]    scan_out,

  input  wire [1:0]    core_valid,
  output wire [1:0]    core_ready,
  input  wire [1:0]    core_we,
  input  wire [19:0]   core_addr,
  input  wire [127:0]  core_wdata,
  input  wire [15:0]   core_be,
  output wire [1:0]    core_rsp_valid,
  output wire [127:0]  core_rdata,

  input  wire          gw_axi_valid,
  input  wire [9:0]    gw_axi_addr,
  input  wire [63:0]   gw_axi_data,
  input  wire [7:0]    gw_axi_strb,
  input  wire          gw_rsp_valid,
  input  wire [9:0]    gw_rsp_addr,
  input  wire [63:0]   gw_rsp_data,
  input  wire [7:0]    gw_rsp_strb,
  input  wire          gw_rd_valid,
  input  wire [9:0]    gw_rd_addr,
  output wire          gw_rq_valid,
  output wire [63:0]   gw_rq_data,
  input  wire          gw_rq_pop,
  output wire [3:0]    gw_credit,
  input  wire          gw_epoch,
  output wire          gw_epoch_seen,
  output wire [1:0]    gw_core_busy,
  output wire          gw_idle,

  input  wire          bist_start,
  output wire          bist_done,
  output wire [3:0]    bist_fail
);

  localparam real CLOCK_NS = 1.0;

  // ---------------------------------------------------------------------
  // Rail and clock state
  // ---------------------------------------------------------------------
  wire powered = rail_pkg::rail_on;

  realtime last_edge = 0.0;
  logic    clock_stopped = 1'b1;

  always @(posedge clk) begin
    last_edge = $realtime;
  end

  // Sampled every quarter period: a clock without a rising edge for more
  // than one and a quarter periods counts as stopped.
  initial begin
    forever begin
      #(CLOCK_NS / 4.0);
      clock_stopped = ($realtime - last_edge) > 1.25 * CLOCK_NS;
    end
  end

  wire unknown = !powered || (rst_n !== 1'b1 && clock_stopped);

  // ---------------------------------------------------------------------
  // State lost with the rail
  // ---------------------------------------------------------------------
  `define SLICE_REGISTER(path) \
    force u_logic.path = 'x; \
    release u_logic.path;

  always @(negedge powered) begin
    `include "bank_slice_registers.svh"
  end

  `undef SLICE_REGISTER

  for (genvar bank = 0; bank < 4; bank++) begin : g_memory
    always @(negedge powered) begin
      for (int row = 0; row < 256; row++) begin
        u_logic.g_bank[bank].u_bank.u_sram.u_macro.memory[row] = 'x;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Slice
  // ---------------------------------------------------------------------
  wire [3:0]   scan_out_logic;
  wire [1:0]   core_ready_logic;
  wire [1:0]   core_rsp_valid_logic;
  wire [127:0] core_rdata_logic;
  wire         gw_rq_valid_logic;
  wire [63:0]  gw_rq_data_logic;
  wire [3:0]   gw_credit_logic;
  wire         gw_epoch_seen_logic;
  wire [1:0]   gw_core_busy_logic;
  wire         gw_idle_logic;
  wire         bist_done_logic;
  wire [3:0]   bist_fail_logic;

  bank_slice_logic u_logic (
    .clk            (powered ? clk          : 1'bx),
    .rst_n          (powered ? rst_n        : 1'bx),
    .scan_en        (powered ? scan_en      : 1'bx),
    .test_mode      (powered ? test_mode    : 1'bx),
    .scan_in        (powered ? scan_in      : 'x),
    .scan_out       (scan_out_logic),
    .core_valid     (powered ? core_valid   : 'x),
    .core_ready     (core_ready_logic),
    .core_we        (powered ? core_we      : 'x),
    .core_addr      (powered ? core_addr    : 'x),
    .core_wdata     (powered ? core_wdata   : 'x),
    .core_be        (powered ? core_be      : 'x),
    .core_rsp_valid (core_rsp_valid_logic),
    .core_rdata     (core_rdata_logic),
    .gw_axi_valid   (powered ? gw_axi_valid : 1'bx),
    .gw_axi_addr    (powered ? gw_axi_addr  : 'x),
    .gw_axi_data    (powered ? gw_axi_data  : 'x),
    .gw_axi_strb    (powered ? gw_axi_strb  : 'x),
    .gw_rsp_valid   (powered ? gw_rsp_valid : 1'bx),
    .gw_rsp_addr    (powered ? gw_rsp_addr  : 'x),
    .gw_rsp_data    (powered ? gw_rsp_data  : 'x),
    .gw_rsp_strb    (powered ? gw_rsp_strb  : 'x),
    .gw_rd_valid    (powered ? gw_rd_valid  : 1'bx),
    .gw_rd_addr     (powered ? gw_rd_addr   : 'x),
    .gw_rq_valid    (gw_rq_valid_logic),
    .gw_rq_data     (gw_rq_data_logic),
    .gw_rq_pop      (powered ? gw_rq_pop    : 1'bx),
    .gw_credit      (gw_credit_logic),
    .gw_epoch       (powered ? gw_epoch     : 1'bx),
    .gw_epoch_seen  (gw_epoch_seen_logic),
    .gw_core_busy   (gw_core_busy_logic),
    .gw_idle        (gw_idle_logic),
    .bist_start     (powered ? bist_start   : 1'bx),
    .bist_done      (bist_done_logic),
    .bist_fail      (bist_fail_logic)
  );

  // ---------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------
  assign scan_out       = unknown ? 'x   : scan_out_logic;
  assign core_ready     = unknown ? 'x   : core_ready_logic;
  assign core_rsp_valid = unknown ? 'x   : core_rsp_valid_logic;
  assign core_rdata     = unknown ? 'x   : core_rdata_logic;
  assign gw_rq_valid    = unknown ? 1'bx : gw_rq_valid_logic;
  assign gw_rq_data     = unknown ? 'x   : gw_rq_data_logic;
  assign gw_credit      = unknown ? 'x   : gw_credit_logic;
  assign gw_epoch_seen  = unknown ? 1'bx : gw_epoch_seen_logic;
  assign gw_core_busy   = unknown ? 'x   : gw_core_busy_logic;
  assign gw_idle        = unknown ? 1'bx : gw_idle_logic;
  assign bist_done      = unknown ? 1'bx : bist_done_logic;
  assign bist_fail      = unknown ? 'x   : bist_fail_logic;

endmodule

`default_nettype wire
