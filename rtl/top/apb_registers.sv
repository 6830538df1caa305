// =====================================================================
// apb_registers.sv
// APB register file and command requester
// =====================================================================

`timescale 1ns / 1ps
`default_nettype none

module apb_registers (
  input  wire         apb_clk,
  input  wire         apb_rst_n,
  input  wire         test_mode,

  // APB4 slave. Address bits [1:0], the upper half of the write data
  // and its strobes reach no register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire  [11:0] apb_paddr,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire  [31:0] apb_pwdata,
  input  wire  [3:0]  apb_pstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire         apb_pready,
  output wire  [31:0] apb_prdata,
  output wire         apb_pslverr,

  // Four-phase request into the clk domain. request_data holds the
  // lower half of the write data in [15:0] and its two byte strobes in
  // [17:16].
  output logic        request,
  output logic        request_write,
  output logic [3:0]  request_index,
  output logic [17:0] request_data,
  input  wire         acknowledge,
  input  wire         bridge_ready,
  input  wire         refused,
  input  wire  [31:0] snapshot
);

  // ---------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------
  localparam logic [3:0]  ID          = 4'd0;
  localparam logic [3:0]  PWR_CMD     = 4'd1;
  localparam logic [3:0]  PWR_STATUS  = 4'd2;
  localparam logic [3:0]  PWR_ERR     = 4'd3;
  localparam logic [3:0]  PWR_TIMEOUT = 4'd4;
  localparam logic [3:0]  PWR_SETTLE  = 4'd5;
  localparam logic [3:0]  BIST_CMD    = 4'd6;
  localparam logic [3:0]  BIST_STATUS = 4'd7;
  localparam logic [3:0]  BIST_FAIL   = 4'd8;
  localparam logic [3:0]  AXI_ERR     = 4'd9;
  localparam logic [31:0] ID_VALUE    = 32'h4757_0100;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    RESPOND
  } crossing_state_t;

  logic            reset_n;
  logic            acknowledge_sync;
  logic            bridge_ready_sync;
  logic [3:0]      index;
  logic            mapped;
  logic            crossing;
  crossing_state_t state_q;
  logic            error_q;
  logic [31:0]     snapshot_q;
  logic [31:0]     local_data;
  logic            transfer_ready;

  // ---------------------------------------------------------------------
  // Reset and synchronizers
  // ---------------------------------------------------------------------
  reset_synchronizer u_reset (
    .clk        (apb_clk),
    .reset_in_n (apb_rst_n),
    .test_mode  (test_mode),
    .reset_n    (reset_n)
  );

  sync_bit #(
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk (apb_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  sync_bit #(
    .STAGES (2)
  ) u_ready_sync (
    .clk (apb_clk),
    .d   (bridge_ready),
    .q   (bridge_ready_sync)
  );

  // ---------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------
  assign index  = apb_paddr[5:2];
  assign mapped = (apb_paddr[11:6] == 6'd0) && (index <= AXI_ERR);

  // Every register but ID is in the clk domain, so an APB reset alone
  // leaves the sequencer's settings as they are.
  always_comb begin
    if (apb_pwrite) begin
      crossing = (index == PWR_CMD) || (index == PWR_ERR) || (index == PWR_TIMEOUT) ||
                 (index == PWR_SETTLE) || (index == BIST_CMD) || (index == AXI_ERR);
    end else begin
      crossing = (index == PWR_STATUS) || (index == PWR_ERR) || (index == PWR_TIMEOUT) ||
                 (index == PWR_SETTLE) || (index == BIST_STATUS) || (index == BIST_FAIL) ||
                 (index == AXI_ERR);
    end
  end

  // Write-only registers read 0
  assign local_data = (index == ID) ? ID_VALUE : 32'd0;

  // ---------------------------------------------------------------------
  // Crossing handshake
  // ---------------------------------------------------------------------
  // A new request is raised only after the previous acknowledge has
  // fallen. If the clk side is in reset, or comes out of a reset during
  // the request, it reports itself not ready and the transfer ends with
  // PSLVERR, so a command is never executed twice.
  always_ff @(posedge apb_clk) begin
    if (!reset_n) begin
      state_q <= IDLE;
      request <= 1'b0;
      error_q <= 1'b0;
    end else begin
      unique case (state_q)
        IDLE: begin
          if (apb_psel && mapped && crossing && !acknowledge_sync) begin
            if (bridge_ready_sync) begin
              request <= 1'b1;
              state_q <= WAIT_ACK;
            end else begin
              error_q <= 1'b1;
              state_q <= RESPOND;
            end
          end
        end

        WAIT_ACK: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            error_q <= refused;
            state_q <= RESPOND;
          end else if (!bridge_ready_sync) begin
            request <= 1'b0;
            error_q <= 1'b1;
            state_q <= RESPOND;
          end
        end

        RESPOND: begin
          if (apb_psel && apb_penable) begin
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Payload held stable while the request is high.
  always_ff @(posedge apb_clk) begin
    if (state_q == IDLE) begin
      request_write <= apb_pwrite;
      request_index <= index;
      request_data  <= {apb_pstrb[1:0], apb_pwdata[15:0]};
    end
    if (state_q == WAIT_ACK && acknowledge_sync) begin
      snapshot_q <= snapshot;
    end
  end

  // ---------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------
  assign transfer_ready = apb_psel & apb_penable & reset_n &
                          (!(mapped && crossing) || state_q == RESPOND);

  assign apb_pready  = transfer_ready;
  assign apb_pslverr = transfer_ready & (!mapped || (crossing && error_q));
  assign apb_prdata  = !transfer_ready || apb_pwrite || !mapped ? 32'd0 :
                       !crossing                                ? local_data :
                       error_q                                  ? 32'd0 :
                                                                  snapshot_q;

endmodule

`default_nettype wire
