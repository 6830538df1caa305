// =====================================================================
// gateway.sv
// Scratchpad gateway top with eight bank slices
// =====================================================================

`timescale 1ns / 1ps
`default_nettype none

module gateway
  import gateway_pkg::*;
  import gateway_top_pkg::*;
(
  // Clocks, resets and test
  input  wire                          clk,
  input  wire                          rst_n,
  input  wire                          apb_clk,
  input  wire                          apb_rst_n,
  output wire                          pwr_sw_off_req,
  input  wire                          pwr_sw_good,
  input  wire                          scan_en,
  input  wire                          test_mode,
  // Chains 32 to 39 are connected when the layout stitches them.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire  [SCAN_CHAINS-1:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire  [SCAN_CHAINS-1:0]       scan_out,

  // AXI4 slave
  input  wire  [AXI_ID_BITS-1:0]       s_axi_awid,
  input  wire  [AXI_ADDR_BITS-1:0]     s_axi_awaddr,
  input  wire  [AXI_LEN_BITS-1:0]      s_axi_awlen,
  input  wire  [2:0]                   s_axi_awsize,
  input  wire  [1:0]                   s_axi_awburst,
  input  wire                          s_axi_awvalid,
  output wire                          s_axi_awready,
  input  wire  [LINE_BITS-1:0]         s_axi_wdata,
  input  wire  [LINE_STROBES-1:0]      s_axi_wstrb,
  input  wire                          s_axi_wlast,
  input  wire                          s_axi_wvalid,
  output wire                          s_axi_wready,
  output wire  [AXI_ID_BITS-1:0]       s_axi_bid,
  output wire  [1:0]                   s_axi_bresp,
  output wire                          s_axi_bvalid,
  input  wire                          s_axi_bready,
  input  wire  [AXI_ID_BITS-1:0]       s_axi_arid,
  input  wire  [AXI_ADDR_BITS-1:0]     s_axi_araddr,
  input  wire  [AXI_LEN_BITS-1:0]      s_axi_arlen,
  input  wire  [2:0]                   s_axi_arsize,
  input  wire  [1:0]                   s_axi_arburst,
  input  wire                          s_axi_arvalid,
  output wire                          s_axi_arready,
  output wire  [AXI_ID_BITS-1:0]       s_axi_rid,
  output wire  [LINE_BITS-1:0]         s_axi_rdata,
  output wire  [1:0]                   s_axi_rresp,
  output wire                          s_axi_rlast,
  output wire                          s_axi_rvalid,
  input  wire                          s_axi_rready,

  // Response stream and completion
  input  wire                          rsp_valid,
  output wire                          rsp_ready,
  input  wire  [LINE_ADDR_BITS-1:0]    rsp_addr,
  input  wire  [LINE_BITS-1:0]         rsp_data,
  input  wire  [LINE_STROBES-1:0]      rsp_strb,
  input  wire  [TAG_BITS-1:0]          rsp_tag,
  input  wire                          rsp_last,
  output wire                          rsp_done_valid,
  input  wire                          rsp_done_ready,
  output wire  [TAG_BITS-1:0]          rsp_done_tag,
  output wire                          rsp_done_err,

  // Core bank ports
  input  wire  [CORE_PORTS-1:0]                      core_valid,
  output wire  [CORE_PORTS-1:0]                      core_ready,
  input  wire  [CORE_PORTS-1:0]                      core_we,
  input  wire  [CORE_PORTS*WORD_ADDR_BITS-1:0]       core_addr,
  input  wire  [CORE_PORTS*WORD_BITS-1:0]            core_wdata,
  input  wire  [CORE_PORTS*STROBE_BITS-1:0]          core_be,
  output wire  [CORE_PORTS-1:0]                      core_rsp_valid,
  output wire  [CORE_PORTS*WORD_BITS-1:0]            core_rdata,

  // Fence
  input  wire                          fence_req,
  output wire                          fence_ack,

  // APB4
  input  wire  [APB_ADDR_BITS-1:0]     apb_paddr,
  input  wire                          apb_psel,
  input  wire                          apb_penable,
  input  wire                          apb_pwrite,
  input  wire  [APB_DATA_BITS-1:0]     apb_pwdata,
  input  wire  [3:0]                   apb_pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire  [2:0]                   apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire                          apb_pready,
  output wire  [APB_DATA_BITS-1:0]     apb_prdata,
  output wire                          apb_pslverr
);

  // North clamp bit positions, from bit 0 up
  localparam int SCAN_AT    = 0;
  localparam int FAIL_AT    = SCAN_AT + SLICE_CHAINS;
  localparam int DONE_AT    = FAIL_AT + BANKS;
  localparam int IDLE_AT    = DONE_AT + 1;
  localparam int BUSY_AT    = IDLE_AT + 1;
  localparam int SEEN_AT    = BUSY_AT + 2;
  localparam int CREDIT_AT  = SEEN_AT + 1;
  localparam int DATA_AT    = CREDIT_AT + BANKS;
  localparam int VALID_AT   = DATA_AT + WORD_BITS;
  localparam int NORTH_BITS = VALID_AT + 1;
  localparam int SOUTH_BITS = SLICE_CORE_PORTS + SLICE_CORE_PORTS * WORD_BITS;
  localparam int CREDIT_BITS = 3;

  // ---------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------
  logic                 reset_n;
  logic                 power_good;

  // Sequencer
  logic                 isolate_command;
  logic                 reset_command;
  logic                 clock_command;
  logic                 core_open_command;
  logic [3:0]           power_state;
  logic                 slices_on;
  logic                 accept_new;
  logic                 credit_reload;
  logic                 retire;
  logic                 slices_lost;
  logic                 loss_seen;
  logic                 timeout_error;
  logic                 loss_error;
  logic                 drain_ready;
  logic                 down_command;
  logic                 up_command;

  // APB crossing
  logic                 request;
  logic                 request_write;
  logic [3:0]           request_index;
  logic [17:0]          request_data;
  logic                 acknowledge;
  logic                 bridge_ready;
  logic                 refused;
  logic [31:0]          snapshot;
  logic [15:0]          timeout_cycles;
  logic [7:0]           settle_cycles;

  // BIST
  logic                 bist_start_command;
  logic                 bist_ready;
  logic                 bist_hold;
  logic                 bist_running;
  logic                 bist_busy;
  logic                 bist_done;
  logic                 bist_failed;
  logic [31:0]          bist_fail_banks;
  logic                 slice_bist_start;

  // Ingress
  logic                 accept_epoch;
  logic                 w_accept;
  logic                 b_done;
  logic                 r_done;
  logic                 aw_valid;
  burst_t               aw_burst;
  logic                 aw_pop;
  logic                 w_valid;
  logic [SLICES-1:0][WORD_BITS-1:0]   w_data;
  logic [SLICES-1:0][STROBE_BITS-1:0] w_strobe;
  logic                 w_last;
  logic                 w_epoch;
  logic                 w_pop;
  logic                 ar_valid;
  burst_t               ar_burst;
  logic                 ar_pop;
  logic                 axi_empty;
  logic                 r_accept;
  logic                 r_valid;
  logic [LINE_ADDR_BITS-1:0] r_line;
  logic [SLICES-1:0][WORD_BITS-1:0]   r_data;
  logic [SLICES-1:0][STROBE_BITS-1:0] r_strobe;
  logic [TAG_BITS-1:0]  r_tag;
  logic                 r_last;
  logic                 r_epoch;
  logic                 r_normal;
  logic                 r_bist;
  logic                 r_new;
  logic                 r_pop;
  logic                 r_held;
  logic                 response_empty;
  logic [TAGS-1:0]      tag_open;

  // Distributor and ordering
  logic                 w_descriptor_valid;
  logic [LINE_ADDR_BITS-1:0] w_line;
  logic                 w_error;
  logic                 w_room;
  logic                 w_issue;
  logic                 r_room;
  logic                 r_issue;
  logic [SLICES-1:0][BANKS-1:0][CREDIT_BITS-1:0] credits;
  logic                 beat_valid;
  logic                 held_beat;
  logic                 wlast_error;
  logic                 burst_error;

  // Slice lanes, before the clamps
  logic                 gw_axi_valid;
  logic [LINE_ADDR_BITS-1:0] gw_axi_addr;
  logic                 gw_rsp_valid;
  logic [LINE_ADDR_BITS-1:0] gw_rsp_addr;
  logic                 gw_rd_valid;
  logic [LINE_ADDR_BITS-1:0] gw_rd_addr;
  logic                 gw_epoch;
  logic [SLICES-1:0]    gw_rq_pop;

  // Slice outputs after the clamps
  logic [SLICES-1:0]                  rq_valid;
  logic [SLICES-1:0][WORD_BITS-1:0]   rq_data;
  logic [SLICES-1:0][BANKS-1:0]       slice_credit;
  logic [SLICES-1:0]                  epoch_seen;
  logic [SLICES-1:0][1:0]             core_busy;
  logic [SLICES-1:0]                  slice_idle;
  logic [SLICES-1:0]                  slice_bist_done;
  logic [SLICES-1:0][BANKS-1:0]       slice_bist_fail;

  // ---------------------------------------------------------------------
  // Reset and power-good
  // ---------------------------------------------------------------------
  reset_synchronizer u_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_n    (reset_n)
  );

  sync_bit #(
    .STAGES (2)
  ) u_power_good_sync (
    .clk (clk),
    .d   (pwr_sw_good),
    .q   (power_good)
  );

  // ---------------------------------------------------------------------
  // Power sequencer
  // ---------------------------------------------------------------------
  power_sequencer u_sequencer (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_mode         (test_mode),
    .power_good        (power_good),
    .pwr_sw_off_req    (pwr_sw_off_req),
    .down_command      (down_command),
    .up_command        (up_command),
    .timeout_cycles    (timeout_cycles),
    .settle_cycles     (settle_cycles),
    .drain_ready       (drain_ready),
    .bist_hold         (bist_hold),
    .isolate_command   (isolate_command),
    .reset_command     (reset_command),
    .clock_command     (clock_command),
    .core_open_command (core_open_command),
    .state             (power_state),
    .slices_on         (slices_on),
    .accept_new        (accept_new),
    .credit_reload     (credit_reload),
    .retire            (retire),
    .slices_lost       (slices_lost),
    .loss_seen         (loss_seen),
    .timeout_error     (timeout_error),
    .loss_error        (loss_error)
  );

  // ---------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------
  apb_registers u_apb (
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .test_mode      (test_mode),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pready     (apb_pready),
    .apb_prdata     (apb_prdata),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .request_write  (request_write),
    .request_index  (request_index),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .bridge_ready   (bridge_ready),
    .refused        (refused),
    .snapshot       (snapshot)
  );

  register_bridge u_bridge (
    .clk             (clk),
    .reset_n         (reset_n),
    .apb_rst_n       (apb_rst_n),
    .test_mode       (test_mode),
    .request         (request),
    .request_write   (request_write),
    .request_index   (request_index),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .bridge_ready    (bridge_ready),
    .refused         (refused),
    .snapshot        (snapshot),
    .power_state     (power_state),
    .power_good      (power_good),
    .isolated        (isolate_command),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_failed     (bist_failed),
    .bist_fail_banks (bist_fail_banks),
    .timeout_error   (timeout_error),
    .loss_error      (loss_error),
    .wlast_error     (wlast_error),
    .burst_error     (burst_error),
    .down_command    (down_command),
    .up_command      (up_command),
    .bist_start      (bist_start_command),
    .timeout_cycles  (timeout_cycles),
    .settle_cycles   (settle_cycles)
  );

  bist_control u_bist (
    .clk         (clk),
    .reset_n     (reset_n),
    .start       (bist_start_command),
    .quiet       (bist_ready),
    .slices_on   (slices_on),
    .slices_lost (slices_lost),
    .slice_start (slice_bist_start),
    .slice_done  (slice_bist_done),
    .slice_fail  (slice_bist_fail),
    .hold        (bist_hold),
    .running     (bist_running),
    .busy        (bist_busy),
    .done        (bist_done),
    .failed      (bist_failed),
    .fail_banks  (bist_fail_banks)
  );

  // ---------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------
  axi_ingress u_axi_ingress (
    .clk           (clk),
    .reset_n       (reset_n),
    .reset_pin_n   (rst_n),
    .s_axi_awid    (s_axi_awid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awlen   (s_axi_awlen),
    .s_axi_awsize  (s_axi_awsize),
    .s_axi_awburst (s_axi_awburst),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wlast   (s_axi_wlast),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_arid    (s_axi_arid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arlen   (s_axi_arlen),
    .s_axi_arsize  (s_axi_arsize),
    .s_axi_arburst (s_axi_arburst),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .slices_lost   (slices_lost),
    .loss_seen     (loss_seen),
    .accept_new    (accept_new),
    .accept_epoch  (accept_epoch),
    .bist_hold     (bist_hold),
    .w_accept      (w_accept),
    .b_done        (b_done),
    .r_done        (r_done),
    .aw_valid      (aw_valid),
    .aw_burst      (aw_burst),
    .aw_pop        (aw_pop),
    .w_valid       (w_valid),
    .w_last        (w_last),
    .w_epoch       (w_epoch),
    .w_pop         (w_pop),
    .w_data        (w_data),
    .w_strobe      (w_strobe),
    .ar_valid      (ar_valid),
    .ar_burst      (ar_burst),
    .ar_pop        (ar_pop),
    .empty         (axi_empty)
  );

  response_ingress u_response_ingress (
    .clk          (clk),
    .reset_n      (reset_n),
    .reset_pin_n  (rst_n),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_addr     (rsp_addr),
    .rsp_data     (rsp_data),
    .rsp_strb     (rsp_strb),
    .rsp_tag      (rsp_tag),
    .rsp_last     (rsp_last),
    .hold         (slices_lost),
    .undo         (loss_seen),
    .accept_new   (accept_new),
    .accept_epoch (accept_epoch),
    .bist_hold    (bist_hold),
    .tag_open     (tag_open),
    .accept       (r_accept),
    .head_valid   (r_valid),
    .head_line    (r_line),
    .head_tag     (r_tag),
    .head_last    (r_last),
    .head_epoch   (r_epoch),
    .head_normal  (r_normal),
    .head_bist    (r_bist),
    .head_new     (r_new),
    .pop          (r_pop),
    .taken_data   (r_data),
    .taken_strobe (r_strobe),
    .empty        (response_empty)
  );

  // ---------------------------------------------------------------------
  // Write beats
  // ---------------------------------------------------------------------
  beat_distributor #(
    .CREDIT_BITS (CREDIT_BITS)
  ) u_distributor (
    .clk                (clk),
    .reset_n            (reset_n),
    .reset_pin_n        (rst_n),
    .slices_on          (slices_on),
    .bist_hold          (bist_hold),
    .bist_running       (bist_running),
    .credit_reload      (credit_reload),
    .retire             (retire),
    .slices_lost        (slices_lost),
    .w_valid            (w_valid),
    .w_descriptor_valid (w_descriptor_valid),
    .w_line             (w_line),
    .w_error            (w_error),
    .w_room             (w_room),
    .w_pop              (w_pop),
    .w_issue            (w_issue),
    .r_valid            (r_valid),
    .r_line             (r_line),
    .r_new              (r_new),
    .r_normal           (r_normal),
    .r_bist             (r_bist),
    .r_room             (r_room),
    .r_held             (r_held),
    .r_pop              (r_pop),
    .r_issue            (r_issue),
    .gw_credit          (slice_credit),
    .credits            (credits),
    .gw_axi_valid       (gw_axi_valid),
    .gw_axi_addr        (gw_axi_addr),
    .gw_rsp_valid       (gw_rsp_valid),
    .gw_rsp_addr        (gw_rsp_addr)
  );

  // ---------------------------------------------------------------------
  // Ordering table
  // ---------------------------------------------------------------------
  ordering_table #(
    .CREDIT_BITS (CREDIT_BITS)
  ) u_ordering (
    .clk                (clk),
    .reset_n            (reset_n),
    .reset_pin_n        (rst_n),
    .slices_on          (slices_on),
    .retire             (retire),
    .slices_lost        (slices_lost),
    .loss_seen          (loss_seen),
    .bist_running       (bist_running),
    .axi_empty          (axi_empty),
    .response_empty     (response_empty),
    .response_held      (r_held),
    .aw_valid           (aw_valid),
    .aw_burst           (aw_burst),
    .aw_pop             (aw_pop),
    .w_descriptor_valid (w_descriptor_valid),
    .w_line             (w_line),
    .w_error            (w_error),
    .w_room             (w_room),
    .w_pop              (w_pop),
    .w_issue            (w_issue),
    .w_last             (w_last),
    .w_epoch            (w_epoch),
    .w_accept           (w_accept),
    .r_pop              (r_pop),
    .r_issue            (r_issue),
    .r_bank             (r_line[BANK_BITS-1:0]),
    .r_tag              (r_tag),
    .r_last             (r_last),
    .r_epoch            (r_epoch),
    .r_accept           (r_accept),
    .r_room             (r_room),
    .tag_open           (tag_open),
    .credits            (credits),
    .fence_req          (fence_req),
    .fence_ack          (fence_ack),
    .accept_epoch       (accept_epoch),
    .gw_epoch           (gw_epoch),
    .gw_epoch_seen      (epoch_seen),
    .gw_core_busy       (core_busy),
    .gw_idle            (slice_idle),
    .ar_valid           (ar_valid),
    .ar_burst           (ar_burst),
    .ar_pop             (ar_pop),
    .gw_rd_valid        (gw_rd_valid),
    .gw_rd_addr         (gw_rd_addr),
    .beat_valid         (beat_valid),
    .held_beat          (held_beat),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rid          (s_axi_rid),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rlast        (s_axi_rlast),
    .r_done             (r_done),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bid          (s_axi_bid),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bready       (s_axi_bready),
    .b_done             (b_done),
    .rsp_done_valid     (rsp_done_valid),
    .rsp_done_tag       (rsp_done_tag),
    .rsp_done_err       (rsp_done_err),
    .rsp_done_ready     (rsp_done_ready),
    .wlast_error        (wlast_error),
    .burst_error        (burst_error),
    .drain_ready        (drain_ready),
    .bist_ready         (bist_ready)
  );

  // ---------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------
  read_gather u_read_gather (
    .clk          (clk),
    .reset_n      (reset_n),
    .reset_pin_n  (rst_n),
    .retire       (retire),
    .held         (held_beat),
    .gw_rq_valid  (rq_valid),
    .gw_rq_data   (rq_data),
    .gw_rq_pop    (gw_rq_pop),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata  (s_axi_rdata),
    .beat_valid   (beat_valid)
  );

  // ---------------------------------------------------------------------
  // Slice control and clamps
  // ---------------------------------------------------------------------
  logic [SLICES-1:0]                  slice_clk;
  logic [SLICES-1:0]                  slice_rst_n;
  logic [SLICES-1:0][1:0]             slice_core_valid;
  logic [SLICES-1:0][1:0]             slice_core_ready;
  logic [SLICES-1:0][NORTH_BITS-1:0]  north_raw;
  logic [SLICES-1:0][SOUTH_BITS-1:0]  south_raw;

  generate
    for (genvar s = 0; s < SLICES; s++) begin : g_lane
      logic                   north_pass;
      logic                   south_pass;
      logic                   core_pass;
      logic                   local_reset_n;
      logic [NORTH_BITS-1:0]  north_clamped;
      logic [SOUTH_BITS-1:0]  south_clamped;

      slice_control_north u_control_north (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .isolate_command (isolate_command),
        .reset_command   (reset_command),
        .clock_command   (clock_command),
        .slice_clk       (slice_clk[s]),
        .slice_rst_n     (slice_rst_n[s]),
        .north_pass      (north_pass),
        .local_reset_n   (local_reset_n)
      );

      slice_control_south u_control_south (
        .clk               (clk),
        .local_reset_n     (local_reset_n),
        .test_mode         (test_mode),
        .isolate_command   (isolate_command),
        .core_open_command (core_open_command),
        .south_pass        (south_pass),
        .core_pass         (core_pass)
      );

      // Core valid gated by the register that clamps core ready
      isolation_clamp #(
        .WIDTH (SLICE_CORE_PORTS)
      ) u_gate_core_valid (
        .data_in  (core_valid[2*s +: 2]),
        .pass     (core_pass),
        .data_out (slice_core_valid[s])
      );

      isolation_clamp #(
        .WIDTH (SLICE_CORE_PORTS)
      ) u_clamp_core_ready (
        .data_in  (slice_core_ready[s]),
        .pass     (core_pass),
        .data_out (core_ready[2*s +: 2])
      );

      isolation_clamp #(
        .WIDTH (NORTH_BITS)
      ) u_clamp_north (
        .data_in  (north_raw[s]),
        .pass     (north_pass),
        .data_out (north_clamped)
      );

      isolation_clamp #(
        .WIDTH (SOUTH_BITS)
      ) u_clamp_south (
        .data_in  (south_raw[s]),
        .pass     (south_pass),
        .data_out (south_clamped)
      );

      assign rq_valid[s]        = north_clamped[VALID_AT];
      assign rq_data[s]         = north_clamped[DATA_AT +: WORD_BITS];
      assign slice_credit[s]    = north_clamped[CREDIT_AT +: BANKS];
      assign epoch_seen[s]      = north_clamped[SEEN_AT];
      assign core_busy[s]       = north_clamped[BUSY_AT +: 2];
      assign slice_idle[s]      = north_clamped[IDLE_AT];
      assign slice_bist_done[s] = north_clamped[DONE_AT];
      assign slice_bist_fail[s] = north_clamped[FAIL_AT +: BANKS];

      assign scan_out[SLICE_CHAINS*s +: SLICE_CHAINS]    = north_clamped[SCAN_AT +: SLICE_CHAINS];
      assign core_rsp_valid[2*s +: 2]                    = south_clamped[SOUTH_BITS-1 -: 2];
      assign core_rdata[2*WORD_BITS*s +: 2*WORD_BITS]    = south_clamped[2*WORD_BITS-1:0];
    end
  endgenerate

  // ---------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------
  // Written out one by one, because the partition flow, the UPF and the
  // floorplan name the instances u_slice_0 to u_slice_7.
  bank_slice u_slice_0 (
    .clk            (slice_clk[0]),
    .rst_n          (slice_rst_n[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[SLICE_CHAINS*0 +: SLICE_CHAINS]),
    .scan_out       (north_raw[0][SCAN_AT +: SLICE_CHAINS]),
    .core_valid     (slice_core_valid[0]),
    .core_ready     (slice_core_ready[0]),
    .core_we        (core_we[2*0 +: 2]),
    .core_addr      (core_addr[2*WORD_ADDR_BITS*0 +: 2*WORD_ADDR_BITS]),
    .core_wdata     (core_wdata[2*WORD_BITS*0 +: 2*WORD_BITS]),
    .core_be        (core_be[2*STROBE_BITS*0 +: 2*STROBE_BITS]),
    .core_rsp_valid (south_raw[0][SOUTH_BITS-1 -: 2]),
    .core_rdata     (south_raw[0][2*WORD_BITS-1:0]),
    .gw_axi_valid   (gw_axi_valid),
    .gw_axi_addr    (gw_axi_addr),
    .gw_axi_data    (w_data[0]),
    .gw_axi_strb    (w_strobe[0]),
    .gw_rsp_valid   (gw_rsp_valid),
    .gw_rsp_addr    (gw_rsp_addr),
    .gw_rsp_data    (r_data[0]),
    .gw_rsp_strb    (r_strobe[0]),
    .gw_rd_valid    (gw_rd_valid),
    .gw_rd_addr     (gw_rd_addr),
    .gw_rq_valid    (north_raw[0][VALID_AT]),
    .gw_rq_data     (north_raw[0][DATA_AT +: WORD_BITS]),
    .gw_rq_pop      (gw_rq_pop[0]),
    .gw_credit      (north_raw[0][CREDIT_AT +: BANKS]),
    .gw_epoch       (gw_epoch),
    .gw_epoch_seen  (north_raw[0][SEEN_AT]),
    .gw_core_busy   (north_raw[0][BUSY_AT +: 2]),
    .gw_idle        (north_raw[0][IDLE_AT]),
    .bist_start     (slice_bist_start),
    .bist_done      (north_raw[0][DONE_AT]),
    .bist_fail      (north_raw[0][FAIL_AT +: BANKS])
  );

  bank_slice u_slice_1 (
    .clk            (slice_clk[1]),
    .rst_n          (slice_rst_n[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[SLICE_CHAINS*1 +: SLICE_CHAINS]),
    .scan_out       (north_raw[1][SCAN_AT +: SLICE_CHAINS]),
    .core_valid     (slice_core_valid[1]),
    .core_ready     (slice_core_ready[1]),
    .core_we        (core_we[2*1 +: 2]),
    .core_addr      (core_addr[2*WORD_ADDR_BITS*1 +: 2*WORD_ADDR_BITS]),
    .core_wdata     (core_wdata[2*WORD_BITS*1 +: 2*WORD_BITS]),
    .core_be        (core_be[2*STROBE_BITS*1 +: 2*STROBE_BITS]),
    .core_rsp_valid (south_raw[1][SOUTH_BITS-1 -: 2]),
    .core_rdata     (south_raw[1][2*WORD_BITS-1:0]),
    .gw_axi_valid   (gw_axi_valid),
    .gw_axi_addr    (gw_axi_addr),
    .gw_axi_data    (w_data[1]),
    .gw_axi_strb    (w_strobe[1]),
    .gw_rsp_valid   (gw_rsp_valid),
    .gw_rsp_addr    (gw_rsp_addr),
    .gw_rsp_data    (r_data[1]),
    .gw_rsp_strb    (r_strobe[1]),
    .gw_rd_valid    (gw_rd_valid),
    .gw_rd_addr     (gw_rd_addr),
    .gw_rq_valid    (north_raw[1][VALID_AT]),
    .gw_rq_data     (north_raw[1][DATA_AT +: WORD_BITS]),
    .gw_rq_pop      (gw_rq_pop[1]),
    .gw_credit      (north_raw[1][CREDIT_AT +: BANKS]),
    .gw_epoch       (gw_epoch),
    .gw_epoch_seen  (north_raw[1][SEEN_AT]),
    .gw_core_busy   (north_raw[1][BUSY_AT +: 2]),
    .gw_idle        (north_raw[1][IDLE_AT]),
    .bist_start     (slice_bist_start),
    .bist_done      (north_raw[1][DONE_AT]),
    .bist_fail      (north_raw[1][FAIL_AT +: BANKS])
  );

  bank_slice u_slice_2 (
    .clk            (slice_clk[2]),
    .rst_n          (slice_rst_n[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[SLICE_CHAINS*2 +: SLICE_CHAINS]),
    .scan_out       (north_raw[2][SCAN_AT +: SLICE_CHAINS]),
    .core_valid     (slice_core_valid[2]),
    .core_ready     (slice_core_ready[2]),
    .core_we        (core_we[2*2 +: 2]),
    .core_addr      (core_addr[2*WORD_ADDR_BITS*2 +: 2*WORD_ADDR_BITS]),
    .core_wdata     (core_wdata[2*WORD_BITS*2 +: 2*WORD_BITS]),
    .core_be        (core_be[2*STROBE_BITS*2 +: 2*STROBE_BITS]),
    .core_rsp_valid (south_raw[2][SOUTH_BITS-1 -: 2]),
    .core_rdata     (south_raw[2][2*WORD_BITS-1:0]),
    .gw_axi_valid   (gw_axi_valid),
    .gw_axi_addr    (gw_axi_addr),
    .gw_axi_data    (w_data[2]),
    .gw_axi_strb    (w_strobe[2]),
    .gw_rsp_valid   (gw_rsp_valid),
    .gw_rsp_addr    (gw_rsp_addr),
    .gw_rsp_data    (r_data[2]),
    .gw_rsp_strb    (r_strobe[2]),
    .gw_rd_valid    (gw_rd_valid),
    .gw_rd_addr     (gw_rd_addr),
    .gw_rq_valid    (north_raw[2][VALID_AT]),
    .gw_rq_data     (north_raw[2][DATA_AT +: WORD_BITS]),
    .gw_rq_pop      (gw_rq_pop[2]),
    .gw_credit      (north_raw[2][CREDIT_AT +: BANKS]),
    .gw_epoch       (gw_epoch),
    .gw_epoch_seen  (north_raw[2][SEEN_AT]),
    .gw_core_busy   (north_raw[2][BUSY_AT +: 2]),
    .gw_idle        (north_raw[2][IDLE_AT]),
    .bist_start     (slice_bist_start),
    .bist_done      (north_raw[2][DONE_AT]),
    .bist_fail      (north_raw[2][FAIL_AT +: BANKS])
  );

  bank_slice u_slice_3 (
    .clk            (slice_clk[3]),
    .rst_n          (slice_rst_n[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[SLICE_CHAINS*3 +: SLICE_CHAINS]),
    .scan_out       (north_raw[3][SCAN_AT +: SLICE_CHAINS]),
    .core_valid     (slice_core_valid[3]),
    .core_ready     (slice_core_ready[3]),
    .core_we        (core_we[2*3 +: 2]),
    .core_addr      (core_addr[2*WORD_ADDR_BITS*3 +: 2*WORD_ADDR_BITS]),
    .core_wdata     (core_wdata[2*WORD_BITS*3 +: 2*WORD_BITS]),
    .core_be        (core_be[2*STROBE_BITS*3 +: 2*STROBE_BITS]),
    .core_rsp_valid (south_raw[3][SOUTH_BITS-1 -: 2]),
    .core_rdata     (south_raw[3][2*WORD_BITS-1:0]),
    .gw_axi_valid   (gw_axi_valid),
    .gw_axi_addr    (gw_axi_addr),
    .gw_axi_data    (w_data[3]),
    .gw_axi_strb    (w_strobe[3]),
    .gw_rsp_valid   (gw_rsp_valid),
    .gw_rsp_addr    (gw_rsp_addr),
    .gw_rsp_data    (r_data[3]),
    .gw_rsp_strb    (r_strobe[3]),
    .gw_rd_valid    (gw_rd_valid),
    .gw_rd_addr     (gw_rd_addr),
    .gw_rq_valid    (north_raw[3][VALID_AT]),
    .gw_rq_data     (north_raw[3][DATA_AT +: WORD_BITS]),
    .gw_rq_pop      (gw_rq_pop[3]),
    .gw_credit      (north_raw[3][CREDIT_AT +: BANKS]),
    .gw_epoch       (gw_epoch),
    .gw_epoch_seen  (north_raw[3][SEEN_AT]),
    .gw_core_busy   (north_raw[3][BUSY_AT +: 2]),
    .gw_idle        (north_raw[3][IDLE_AT]),
    .bist_start     (slice_bist_start),
    .bist_done      (north_raw[3][DONE_AT]),
    .bist_fail      (north_raw[3][FAIL_AT +: BANKS])
  );

  bank_slice u_slice_4 (
    .clk            (slice_clk[4]),
    .rst_n          (slice_rst_n[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[SLICE_CHAINS*4 +: SLICE_CHAINS]),
    .scan_out       (north_raw[4][SCAN_AT +: SLICE_CHAINS]),
    .core_valid     (slice_core_valid[4]),
    .core_ready     (slice_core_ready[4]),
    .core_we        (core_we[2*4 +: 2]),
    .core_addr      (core_addr[2*WORD_ADDR_BITS*4 +: 2*WORD_ADDR_BITS]),
    .core_wdata     (core_wdata[2*WORD_BITS*4 +: 2*WORD_BITS]),
    .core_be        (core_be[2*STROBE_BITS*4 +: 2*STROBE_BITS]),
    .core_rsp_valid (south_raw[4][SOUTH_BITS-1 -: 2]),
    .core_rdata     (south_raw[4][2*WORD_BITS-1:0]),
    .gw_axi_valid   (gw_axi_valid),
    .gw_axi_addr    (gw_axi_addr),
    .gw_axi_data    (w_data[4]),
    .gw_axi_strb    (w_strobe[4]),
    .gw_rsp_valid   (gw_rsp_valid),
    .gw_rsp_addr    (gw_rsp_addr),
    .gw_rsp_data    (r_data[4]),
    .gw_rsp_strb    (r_strobe[4]),
    .gw_rd_valid    (gw_rd_valid),
    .gw_rd_addr     (gw_rd_addr),
    .gw_rq_valid    (north_raw[4][VALID_AT]),
    .gw_rq_data     (north_raw[4][DATA_AT +: WORD_BITS]),
    .gw_rq_pop      (gw_rq_pop[4]),
    .gw_credit      (north_raw[4][CREDIT_AT +: BANKS]),
    .gw_epoch       (gw_epoch),
    .gw_epoch_seen  (north_raw[4][SEEN_AT]),
    .gw_core_busy   (north_raw[4][BUSY_AT +: 2]),
    .gw_idle        (north_raw[4][IDLE_AT]),
    .bist_start     (slice_bist_start),
    .bist_done      (north_raw[4][DONE_AT]),
    .bist_fail      (north_raw[4][FAIL_AT +: BANKS])
  );

  bank_slice u_slice_5 (
    .clk            (slice_clk[5]),
    .rst_n          (slice_rst_n[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[SLICE_CHAINS*5 +: SLICE_CHAINS]),
    .scan_out       (north_raw[5][SCAN_AT +: SLICE_CHAINS]),
    .core_valid     (slice_core_valid[5]),
    .core_ready     (slice_core_ready[5]),
    .core_we        (core_we[2*5 +: 2]),
    .core_addr      (core_addr[2*WORD_ADDR_BITS*5 +: 2*WORD_ADDR_BITS]),
    .core_wdata     (core_wdata[2*WORD_BITS*5 +: 2*WORD_BITS]),
    .core_be        (core_be[2*STROBE_BITS*5 +: 2*STROBE_BITS]),
    .core_rsp_valid (south_raw[5][SOUTH_BITS-1 -: 2]),
    .core_rdata     (south_raw[5][2*WORD_BITS-1:0]),
    .gw_axi_valid   (gw_axi_valid),
    .gw_axi_addr    (gw_axi_addr),
    .gw_axi_data    (w_data[5]),
    .gw_axi_strb    (w_strobe[5]),
    .gw_rsp_valid   (gw_rsp_valid),
    .gw_rsp_addr    (gw_rsp_addr),
    .gw_rsp_data    (r_data[5]),
    .gw_rsp_strb    (r_strobe[5]),
    .gw_rd_valid    (gw_rd_valid),
    .gw_rd_addr     (gw_rd_addr),
    .gw_rq_valid    (north_raw[5][VALID_AT]),
    .gw_rq_data     (north_raw[5][DATA_AT +: WORD_BITS]),
    .gw_rq_pop      (gw_rq_pop[5]),
    .gw_credit      (north_raw[5][CREDIT_AT +: BANKS]),
    .gw_epoch       (gw_epoch),
    .gw_epoch_seen  (north_raw[5][SEEN_AT]),
    .gw_core_busy   (north_raw[5][BUSY_AT +: 2]),
    .gw_idle        (north_raw[5][IDLE_AT]),
    .bist_start     (slice_bist_start),
    .bist_done      (north_raw[5][DONE_AT]),
    .bist_fail      (north_raw[5][FAIL_AT +: BANKS])
  );

  bank_slice u_slice_6 (
    .clk            (slice_clk[6]),
    .rst_n          (slice_rst_n[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[SLICE_CHAINS*6 +: SLICE_CHAINS]),
    .scan_out       (north_raw[6][SCAN_AT +: SLICE_CHAINS]),
    .core_valid     (slice_core_valid[6]),
    .core_ready     (slice_core_ready[6]),
    .core_we        (core_we[2*6 +: 2]),
    .core_addr      (core_addr[2*WORD_ADDR_BITS*6 +: 2*WORD_ADDR_BITS]),
    .core_wdata     (core_wdata[2*WORD_BITS*6 +: 2*WORD_BITS]),
    .core_be        (core_be[2*STROBE_BITS*6 +: 2*STROBE_BITS]),
    .core_rsp_valid (south_raw[6][SOUTH_BITS-1 -: 2]),
    .core_rdata     (south_raw[6][2*WORD_BITS-1:0]),
    .gw_axi_valid   (gw_axi_valid),
    .gw_axi_addr    (gw_axi_addr),
    .gw_axi_data    (w_data[6]),
    .gw_axi_strb    (w_strobe[6]),
    .gw_rsp_valid   (gw_rsp_valid),
    .gw_rsp_addr    (gw_rsp_addr),
    .gw_rsp_data    (r_data[6]),
    .gw_rsp_strb    (r_strobe[6]),
    .gw_rd_valid    (gw_rd_valid),
    .gw_rd_addr     (gw_rd_addr),
    .gw_rq_valid    (north_raw[6][VALID_AT]),
    .gw_rq_data     (north_raw[6][DATA_AT +: WORD_BITS]),
    .gw_rq_pop      (gw_rq_pop[6]),
    .gw_credit      (north_raw[6][CREDIT_AT +: BANKS]),
    .gw_epoch       (gw_epoch),
    .gw_epoch_seen  (north_raw[6][SEEN_AT]),
    .gw_core_busy   (north_raw[6][BUSY_AT +: 2]),
    .gw_idle        (north_raw[6][IDLE_AT]),
    .bist_start     (slice_bist_start),
    .bist_done      (north_raw[6][DONE_AT]),
    .bist_fail      (north_raw[6][FAIL_AT +: BANKS])
  );

  bank_slice u_slice_7 (
    .clk            (slice_clk[7]),
    .rst_n          (slice_rst_n[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[SLICE_CHAINS*7 +: SLICE_CHAINS]),
    .scan_out       (north_raw[7][SCAN_AT +: SLICE_CHAINS]),
    .core_valid     (slice_core_valid[7]),
    .core_ready     (slice_core_ready[7]),
    .core_we        (core_we[2*7 +: 2]),
    .core_addr      (core_addr[2*WORD_ADDR_BITS*7 +: 2*WORD_ADDR_BITS]),
    .core_wdata     (core_wdata[2*WORD_BITS*7 +: 2*WORD_BITS]),
    .core_be        (core_be[2*STROBE_BITS*7 +: 2*STROBE_BITS]),
    .core_rsp_valid (south_raw[7][SOUTH_BITS-1 -: 2]),
    .core_rdata     (south_raw[7][2*WORD_BITS-1:0]),
    .gw_axi_valid   (gw_axi_valid),
    .gw_axi_addr    (gw_axi_addr),
    .gw_axi_data    (w_data[7]),
    .gw_axi_strb    (w_strobe[7]),
    .gw_rsp_valid   (gw_rsp_valid),
    .gw_rsp_addr    (gw_rsp_addr),
    .gw_rsp_data    (r_data[7]),
    .gw_rsp_strb    (r_strobe[7]),
    .gw_rd_valid    (gw_rd_valid),
    .gw_rd_addr     (gw_rd_addr),
    .gw_rq_valid    (north_raw[7][VALID_AT]),
    .gw_rq_data     (north_raw[7][DATA_AT +: WORD_BITS]),
    .gw_rq_pop      (gw_rq_pop[7]),
    .gw_credit      (north_raw[7][CREDIT_AT +: BANKS]),
    .gw_epoch       (gw_epoch),
    .gw_epoch_seen  (north_raw[7][SEEN_AT]),
    .gw_core_busy   (north_raw[7][BUSY_AT +: 2]),
    .gw_idle        (north_raw[7][IDLE_AT]),
    .bist_start     (slice_bist_start),
    .bist_done      (north_raw[7][DONE_AT]),
    .bist_fail      (north_raw[7][FAIL_AT +: BANKS])
  );

  // ---------------------------------------------------------------------
  // Top scan chains
  // ---------------------------------------------------------------------
  // The layout stitches chains 32 to 39 through the top's flops, which
  // connects scan_in and drives scan_out from the chain ends.
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

endmodule

`default_nettype wire
