// =====================================================================
// bank_slice.sv
// Bank slice partition: four banks and their ports
// =====================================================================

`timescale 1ns / 1ps
`default_nettype none

module bank_slice (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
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

  // ---------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------
  // The scan chains are stitched in the layout, which connects scan_in and
  // drives scan_out from the chain ends.
  assign scan_out = '0;

  wire test_enable = scan_en | test_mode;

  // ---------------------------------------------------------------------
  // Connections
  // ---------------------------------------------------------------------
  wire [1:0][3:0]       port_request;
  wire [1:0]            port_write;
  wire [1:0]            port_full;
  wire [1:0][7:0]       port_row;
  wire [1:0][63:0]      port_data;
  wire [1:0][7:0]       port_be;
  wire [1:0][3:0]       port_done;
  wire [1:0][1:0]       port_epoch_writes;
  wire [1:0]            port_busy;

  wire [3:0][1:0]       bank_core_request;
  wire [3:0][1:0]       bank_core_done;
  wire [3:0][63:0]      bank_read_data;
  wire [3:0]            bank_landed;
  wire [3:0]            bank_busy;

  wire [3:0]            axi_push;
  wire [7:0]            axi_row;
  wire [63:0]           axi_data;
  wire [7:0]            axi_strobe;
  wire [3:0]            rsp_push;
  wire [7:0]            rsp_row;
  wire [63:0]           rsp_data;
  wire [7:0]            rsp_strobe;
  wire [3:0]            read_request;
  wire [7:0]            read_row;
  wire [3:0]            read_done;

  wire                  bist_busy;
  wire                  bist_active;
  wire                  bist_enable;
  wire                  bist_write;
  wire [7:0]            bist_row;
  wire                  bist_one;

  // ---------------------------------------------------------------------
  // Core ports
  // ---------------------------------------------------------------------
  for (genvar p = 0; p < 2; p++) begin : g_core_port
    core_port u_core_port (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_enable    (test_enable),
      .core_valid     (core_valid[p]),
      .core_ready     (core_ready[p]),
      .core_we        (core_we[p]),
      .core_addr      (core_addr[10*p +: 10]),
      .core_wdata     (core_wdata[64*p +: 64]),
      .core_be        (core_be[8*p +: 8]),
      .core_rsp_valid (core_rsp_valid[p]),
      .core_rdata     (core_rdata[64*p +: 64]),
      .epoch_seen     (gw_epoch_seen),
      .epoch_writes   (port_epoch_writes[p]),
      .busy           (port_busy[p]),
      .bank_request   (port_request[p]),
      .bank_write     (port_write[p]),
      .bank_full      (port_full[p]),
      .bank_row       (port_row[p]),
      .bank_data      (port_data[p]),
      .bank_be        (port_be[p]),
      .bank_done      (port_done[p]),
      .bank_read_data (bank_read_data)
    );
  end

  // ---------------------------------------------------------------------
  // Gateway port
  // ---------------------------------------------------------------------
  gateway_port u_gateway_port (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .gw_axi_valid      (gw_axi_valid),
    .gw_axi_addr       (gw_axi_addr),
    .gw_axi_data       (gw_axi_data),
    .gw_axi_strb       (gw_axi_strb),
    .gw_rsp_valid      (gw_rsp_valid),
    .gw_rsp_addr       (gw_rsp_addr),
    .gw_rsp_data       (gw_rsp_data),
    .gw_rsp_strb       (gw_rsp_strb),
    .gw_rd_valid       (gw_rd_valid),
    .gw_rd_addr        (gw_rd_addr),
    .gw_rq_valid       (gw_rq_valid),
    .gw_rq_data        (gw_rq_data),
    .gw_rq_pop         (gw_rq_pop),
    .gw_credit         (gw_credit),
    .gw_epoch          (gw_epoch),
    .gw_epoch_seen     (gw_epoch_seen),
    .gw_core_busy      (gw_core_busy),
    .gw_idle           (gw_idle),
    .axi_push          (axi_push),
    .axi_row           (axi_row),
    .axi_data          (axi_data),
    .axi_strobe        (axi_strobe),
    .rsp_push          (rsp_push),
    .rsp_row           (rsp_row),
    .rsp_data          (rsp_data),
    .rsp_strobe        (rsp_strobe),
    .read_request      (read_request),
    .read_row          (read_row),
    .read_done         (read_done),
    .bank_read_data    (bank_read_data),
    .landed            (bank_landed),
    .core_epoch_writes (port_epoch_writes[0] | port_epoch_writes[1]),
    .slice_busy        (|port_busy | |bank_busy | bist_busy | bist_start)
  );

  // ---------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_core_request[b] = {port_request[1][b], port_request[0][b]};
    assign port_done[0][b]      = bank_core_done[b][0];
    assign port_done[1][b]      = bank_core_done[b][1];

    bank_controller u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (test_enable),
      .core_request (bank_core_request[b]),
      .core_write   (port_write),
      .core_full    (port_full),
      .core_row     (port_row),
      .core_data    (port_data),
      .core_be      (port_be),
      .core_done    (bank_core_done[b]),
      .read_request (read_request[b]),
      .read_row     (read_row),
      .read_done    (read_done[b]),
      .axi_push     (axi_push[b]),
      .rsp_push     (rsp_push[b]),
      .axi_row      (axi_row),
      .axi_data     (axi_data),
      .axi_strobe   (axi_strobe),
      .rsp_row      (rsp_row),
      .rsp_data     (rsp_data),
      .rsp_strobe   (rsp_strobe),
      .landed       (bank_landed[b]),
      .busy         (bank_busy[b]),
      .bist_claim   (bist_start | bist_active),
      .bist_enable  (bist_enable),
      .bist_write   (bist_write),
      .bist_row     (bist_row),
      .bist_one     (bist_one),
      .read_data    (bank_read_data[b])
    );
  end

  // ---------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------
  bist_engine u_bist_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .busy             (bist_busy),
    .active           (bist_active),
    .operation_enable (bist_enable),
    .operation_write  (bist_write),
    .operation_row    (bist_row),
    .operation_one    (bist_one),
    .bank_read_data   (bank_read_data)
  );

endmodule

`default_nettype wire
