// =====================================================================
// register_bridge.sv
// Clock-domain side of the APB command handshake
// =====================================================================

`timescale 1ns / 1ps
`default_nettype none

module register_bridge (
  input  wire         clk,
  input  wire         reset_n,

  // Four-phase request from the APB domain
  input  wire         request,
  input  wire         request_write,
  input  wire  [3:0]  request_index,
  input  wire  [1:0]  request_data,
  output logic        acknowledge,
  output logic        bridge_ready,
  output logic        refused,
  output logic [31:0] snapshot,

  // Status
  input  wire  [3:0]  power_state,
  input  wire         power_good,
  input  wire         isolated,
  input  wire         bist_busy,
  input  wire         bist_done,
  input  wire         bist_failed,
  input  wire  [31:0] bist_fail_banks,

  // Sticky error sources
  input  wire         timeout_error,
  input  wire         loss_error,
  input  wire         wlast_error,
  input  wire         burst_error,

  // Accepted commands
  output logic        down_command,
  output logic        up_command,
  output logic        bist_start
);

  localparam logic [3:0] PWR_CMD     = 4'd1;
  localparam logic [3:0] PWR_STATUS  = 4'd2;
  localparam logic [3:0] PWR_ERR     = 4'd3;
  localparam logic [3:0] BIST_CMD    = 4'd6;
  localparam logic [3:0] BIST_STATUS = 4'd7;
  localparam logic [3:0] BIST_FAIL   = 4'd8;
  localparam logic [3:0] AXI_ERR     = 4'd9;

  localparam logic [3:0] STATE_ON  = 4'd4;
  localparam logic [3:0] STATE_OFF = 4'd7;

  logic        request_sync;
  logic        execute;
  logic [1:0]  power_errors_q;
  logic [1:0]  axi_errors_q;
  logic [1:0]  power_clear;
  logic [1:0]  axi_clear;
  logic        accepted;
  logic [31:0] read_value;

  sync_bit #(
    .STAGES (2)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // ---------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------
  // After a reset the bridge waits to see the request low before it
  // serves one, so a request raised before the reset is never executed.
  assign execute = bridge_ready & request_sync & ~acknowledge;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bridge_ready <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      if (!request_sync) begin
        bridge_ready <= 1'b1;
        acknowledge  <= 1'b0;
      end else if (execute) begin
        acknowledge <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------
  always_comb begin
    down_command = 1'b0;
    up_command   = 1'b0;
    bist_start   = 1'b0;
    power_clear  = 2'b00;
    axi_clear    = 2'b00;
    accepted     = 1'b1;
    if (execute && request_write) begin
      unique case (request_index)
        PWR_CMD: begin
          if (request_data == 2'b01 && power_state == STATE_ON && !bist_busy) begin
            down_command = 1'b1;
          end else if (request_data == 2'b10 && power_state == STATE_OFF) begin
            up_command = 1'b1;
          end else begin
            accepted = 1'b0;
          end
        end
        BIST_CMD: begin
          if (request_data[0]) begin
            if (power_state == STATE_ON && !bist_busy) begin
              bist_start = 1'b1;
            end else begin
              accepted = 1'b0;
            end
          end
        end
        PWR_ERR: power_clear = request_data;
        AXI_ERR: axi_clear   = request_data;
        default: accepted    = 1'b0;
      endcase
    end
  end

  // ---------------------------------------------------------------------
  // Sticky errors
  // ---------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      power_errors_q <= 2'b00;
      axi_errors_q   <= 2'b00;
    end else begin
      power_errors_q <= (power_errors_q & ~power_clear) | {loss_error, timeout_error};
      axi_errors_q   <= (axi_errors_q & ~axi_clear) | {burst_error, wlast_error};
    end
  end

  // ---------------------------------------------------------------------
  // Snapshot
  // ---------------------------------------------------------------------
  always_comb begin
    unique case (request_index)
      PWR_STATUS:  read_value = {22'd0, isolated, power_good, 4'd0, power_state};
      PWR_ERR:     read_value = {30'd0, power_errors_q};
      BIST_STATUS: read_value = {29'd0, bist_failed, bist_done, bist_busy};
      BIST_FAIL:   read_value = bist_fail_banks;
      AXI_ERR:     read_value = {30'd0, axi_errors_q};
      default:     read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refused  <= 1'b0;
      snapshot <= 32'd0;
    end else if (execute) begin
      refused  <= ~accepted;
      snapshot <= request_write ? 32'd0 : read_value;
    end
  end

endmodule

`default_nettype wire
