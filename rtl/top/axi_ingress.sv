// =====================================================================
// axi_ingress.sv
// AXI AW, W and AR ingress registers
// =====================================================================

`timescale 1ns / 1ps
`default_nettype none

module axi_ingress
  import gateway_pkg::*;
  import gateway_top_pkg::*;
(
  input  wire                      clk,
  input  wire                      reset_n,
  input  wire                      reset_pin_n,

  // AXI write address
  input  wire  [AXI_ID_BITS-1:0]   s_axi_awid,
  // Address bits [5:0] select a byte within a line and are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire  [AXI_ADDR_BITS-1:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire  [AXI_LEN_BITS-1:0]  s_axi_awlen,
  input  wire  [2:0]               s_axi_awsize,
  input  wire  [1:0]               s_axi_awburst,
  input  wire                      s_axi_awvalid,
  output wire                      s_axi_awready,

  // AXI write data
  input  wire  [LINE_BITS-1:0]     s_axi_wdata,
  input  wire  [LINE_STROBES-1:0]  s_axi_wstrb,
  input  wire                      s_axi_wlast,
  input  wire                      s_axi_wvalid,
  output wire                      s_axi_wready,

  // AXI read address
  input  wire  [AXI_ID_BITS-1:0]   s_axi_arid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire  [AXI_ADDR_BITS-1:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire  [AXI_LEN_BITS-1:0]  s_axi_arlen,
  input  wire  [2:0]               s_axi_arsize,
  input  wire  [1:0]               s_axi_arburst,
  input  wire                      s_axi_arvalid,
  output wire                      s_axi_arready,

  // Loss of the slices, and its first cycle
  input  wire                      slices_lost,
  input  wire                      loss_seen,

  // Context at acceptance
  input  wire                      accept_new,
  input  wire                      accept_epoch,
  input  wire                      bist_hold,
  output wire                      w_accept,

  // Bursts leaving the gateway
  input  wire                      b_done,
  input  wire                      r_done,

  // Heads
  output wire                      aw_valid,
  output burst_t                   aw_burst,
  input  wire                      aw_pop,
  output wire                      w_valid,
  output wire                      w_last,
  output wire                      w_epoch,
  input  wire                      w_pop,
  output wire  [LINE_BITS-1:0]     w_data,
  output wire  [LINE_STROBES-1:0]  w_strobe,
  output wire                      ar_valid,
  output burst_t                   ar_burst,
  input  wire                      ar_pop,

  output wire                      empty
);

  localparam int W_BITS = LINE_BITS + LINE_STROBES + 2;

  logic                   aw_accept;
  logic                   ar_accept;
  logic                   aw_allow;
  logic                   w_allow;
  logic                   ar_allow;
  logic                   aw_empty;
  logic                   w_empty;
  logic                   ar_empty;
  logic [3:0]             write_bursts_q;
  logic [3:0]             write_bursts_d;
  logic [3:0]             read_bursts_q;
  logic [3:0]             read_bursts_d;
  logic                   b_done_q;
  logic                   r_done_q;
  logic                   aw_accepted_q;
  logic [AXI_LEN_BITS-1:0] aw_len_q;
  logic [11:0]            beats_allowed_q;
  logic [11:0]            beats_offered;
  logic [11:0]            beats_offered_less;
  // The W head is read for its flags and the taken entry for its data;
  // synthesis drops the other bits of each.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [W_BITS-1:0]      w_head;
  logic [W_BITS-1:0]      w_taken;
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------
  // Bursts in flight
  // ---------------------------------------------------------------------
  // Counted from the address handshake to B or RLAST, so the ports hold
  // at most WR_BURSTS and RD_BURSTS whatever the skids contain.
  // A burst leaves the count one cycle after its B or RLAST, so that the
  // late ready inputs reach no further than a flop. The address
  // handshake, also late, only chooses between limits prepared from the
  // registers.
  assign write_bursts_d = (aw_accept == b_done_q) ? write_bursts_q :
                          aw_accept               ? write_bursts_q + 4'd1 :
                                                    write_bursts_q - 4'd1;
  assign read_bursts_d  = (ar_accept == r_done_q) ? read_bursts_q :
                          ar_accept               ? read_bursts_q + 4'd1 :
                                                    read_bursts_q - 4'd1;
  assign aw_allow       = ~bist_hold & ((write_bursts_q < 4'(WR_BURSTS - 1)) |
                                        ((write_bursts_q == 4'(WR_BURSTS - 1)) & (~aw_accept | b_done_q)) |
                                        ((write_bursts_q == 4'(WR_BURSTS)) & ~aw_accept & b_done_q));
  assign ar_allow       = ~bist_hold & ((read_bursts_q < 4'(RD_BURSTS - 1)) |
                                        ((read_bursts_q == 4'(RD_BURSTS - 1)) & (~ar_accept | r_done_q)) |
                                        ((read_bursts_q == 4'(RD_BURSTS)) & ~ar_accept & r_done_q));

  // ---------------------------------------------------------------------
  // W beats allowed
  // ---------------------------------------------------------------------
  // W is accepted only for beats of AWs already accepted. An AW adds its
  // length one cycle after its handshake, and adds at least one beat, so
  // the ready decision needs only the count and that flag. The late W
  // handshake only selects between sums built from the registers.
  assign beats_offered      = beats_allowed_q + (aw_accepted_q ? {4'd0, aw_len_q} + 12'd1 : 12'd0);
  assign beats_offered_less = beats_allowed_q + (aw_accepted_q ? {4'd0, aw_len_q} : 12'hFFF);
  assign w_allow       = aw_accepted_q | (w_accept ? (beats_allowed_q > 12'd1) : (beats_allowed_q != 12'd0));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_bursts_q  <= '0;
      read_bursts_q   <= '0;
      b_done_q        <= 1'b0;
      r_done_q        <= 1'b0;
      aw_accepted_q   <= 1'b0;
      beats_allowed_q <= '0;
    end else begin
      write_bursts_q  <= write_bursts_d;
      read_bursts_q   <= read_bursts_d;
      b_done_q        <= b_done;
      r_done_q        <= r_done;
      aw_accepted_q   <= aw_accept;
      beats_allowed_q <= w_accept ? beats_offered_less : beats_offered;
    end
  end

  always_ff @(posedge clk) begin
    aw_len_q <= s_axi_awlen;
  end

  // ---------------------------------------------------------------------
  // Buffers
  // ---------------------------------------------------------------------
  ingress_buffer #(
    .WIDTH  (BURST_BITS),
    .BYPASS (1'b0),
    .TAKEN  (1'b0)
  ) u_aw (
    .clk        (clk),
    .reset_n     (reset_n),
    .reset_pin_n (reset_pin_n),
    .hold       (1'b0),
    .undo       (1'b0),
    .in_valid   (s_axi_awvalid),
    .in_data    ({accept_new, s_axi_awid, s_axi_awaddr[15:6], s_axi_awlen, s_axi_awsize, s_axi_awburst}),
    .in_ready   (s_axi_awready),
    .in_accept  (aw_accept),
    .allow      (aw_allow),
    .head_valid (aw_valid),
    .head_data  (aw_burst),
    .pop        (aw_pop),
    /* verilator lint_off PINCONNECTEMPTY */
    .taken_data (),
    /* verilator lint_on PINCONNECTEMPTY */
    .empty      (aw_empty)
  );

  // The W beat's data is read by the slices in the cycle after the
  // distributor takes it. Only W is popped on slice credits, so only W
  // is held and can take a pop back when the slices are lost.
  ingress_buffer #(
    .WIDTH  (W_BITS),
    .BYPASS (1'b0),
    .TAKEN  (1'b1),
    .UNDO   (1'b1)
  ) u_w (
    .clk        (clk),
    .reset_n     (reset_n),
    .reset_pin_n (reset_pin_n),
    .hold       (slices_lost),
    .undo       (loss_seen),
    .in_valid   (s_axi_wvalid),
    .in_data    ({accept_epoch, s_axi_wlast, s_axi_wstrb, s_axi_wdata}),
    .in_ready   (s_axi_wready),
    .in_accept  (w_accept),
    .allow      (w_allow),
    .head_valid (w_valid),
    .head_data  (w_head),
    .pop        (w_pop),
    .taken_data (w_taken),
    .empty      (w_empty)
  );

  // The first read command is issued from the AR first stage when the
  // skid is empty, which saves a cycle of read latency.
  ingress_buffer #(
    .WIDTH  (BURST_BITS),
    .BYPASS (1'b1),
    .TAKEN  (1'b0)
  ) u_ar (
    .clk        (clk),
    .reset_n     (reset_n),
    .reset_pin_n (reset_pin_n),
    .hold       (1'b0),
    .undo       (1'b0),
    .in_valid   (s_axi_arvalid),
    .in_data    ({accept_new, s_axi_arid, s_axi_araddr[15:6], s_axi_arlen, s_axi_arsize, s_axi_arburst}),
    .in_ready   (s_axi_arready),
    .in_accept  (ar_accept),
    .allow      (ar_allow),
    .head_valid (ar_valid),
    .head_data  (ar_burst),
    .pop        (ar_pop),
    /* verilator lint_off PINCONNECTEMPTY */
    .taken_data (),
    /* verilator lint_on PINCONNECTEMPTY */
    .empty      (ar_empty)
  );

  assign w_data   = w_taken[LINE_BITS-1:0];
  assign w_strobe = w_taken[LINE_BITS +: LINE_STROBES];
  assign w_last   = w_head[LINE_BITS + LINE_STROBES];
  assign w_epoch  = w_head[LINE_BITS + LINE_STROBES + 1];
  assign empty    = aw_empty & w_empty & ar_empty;

endmodule

`default_nettype wire
