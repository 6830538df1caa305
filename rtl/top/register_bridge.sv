// =====================================================================
// register_bridge.sv
// Clock-domain side of the APB command handshake
// =====================================================================

`timescale 1ns / 1ps
`default_nettype none

module register_bridge (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         apb_rst_n,
  input  wire         test_mode,

  // Four-phase request from the APB domain. request_data holds the lower
  // half of the write data in [15:0] and its two byte strobes in [17:16].
  input  wire         request,
  input  wire         request_write,
  input  wire  [3:0]  request_index,
  input  wire  [17:0] request_data,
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
  output logic        bist_start,

  // Power settings
  output logic [15:0] timeout_cycles,
  output logic [7:0]  settle_cycles
);

  localparam logic [3:0] PWR_CMD     = 4'd1;
  localparam logic [3:0] PWR_STATUS  = 4'd2;
  localparam logic [3:0] PWR_ERR     = 4'd3;
  localparam logic [3:0] PWR_TIMEOUT = 4'd4;
  localparam logic [3:0] PWR_SETTLE  = 4'd5;
  localparam logic [3:0] BIST_CMD    = 4'd6;
  localparam logic [3:0] BIST_STATUS = 4'd7;
  localparam logic [3:0] BIST_FAIL   = 4'd8;
  localparam logic [3:0] AXI_ERR     = 4'd9;

  localparam logic [3:0] STATE_ON  = 4'd4;
  localparam logic [3:0] STATE_OFF = 4'd7;

  logic        request_sync;
  logic        apb_active;
  logic        execute;
  logic [1:0]  command_data;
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

  // In test mode the APB reset pin acts at once in its own domain, and
  // the tester drives it on apb_clk, so it is kept off this clock there.
  sync_bit #(
    .STAGES (2)
  ) u_apb_reset_sync (
    .clk (clk),
    .d   (apb_rst_n | test_mode),
    .q   (apb_active)
  );

  // ---------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------
  // After a reset the bridge becomes ready only once the request has been
  // low for QUIET_CYCLES in a row. The APB side sees the bridge through a
  // two-flop synchronizer, so it can raise a request on a stale ready up to
  // three apb_clk cycles after the reset began. Such a request reaches the
  // bridge before it is ready, keeps it not ready, and ends with PSLVERR
  // once the APB side sees the low ready, so both sides refuse it.
  // Nothing is executed while the APB reset pin is low either, because
  // the APB domain's flops hold no known value until its reset has acted,
  // which can be after the core reset has been released. The count waits
  // for the same reason, so that it never starts from an unknown request.
  // A bridge already ready stays ready meanwhile, so the first transfer
  // after an APB reset alone is served.
  localparam int QUIET_CYCLES = 48;

  logic [5:0] quiet_q;

  assign execute = bridge_ready & request_sync & ~acknowledge & apb_active;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bridge_ready <= 1'b0;
      acknowledge  <= 1'b0;
      quiet_q      <= '0;
    end else begin
      if (!request_sync) begin
        acknowledge <= 1'b0;
      end else if (execute) begin
        acknowledge <= 1'b1;
      end

      if (request_sync || !apb_active) begin
        quiet_q <= '0;
      end else if (!bridge_ready) begin
        quiet_q <= quiet_q + 6'd1;
      end
      if (!request_sync && quiet_q == 6'(QUIET_CYCLES - 1)) begin
        bridge_ready <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------
  // Command and W1C bits sit in byte 0 and count only with its strobe
  assign command_data = request_data[1:0] & {2{request_data[16]}};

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
          if (command_data == 2'b01 && power_state == STATE_ON && !bist_busy) begin
            down_command = 1'b1;
          end else if (command_data == 2'b10 && power_state == STATE_OFF) begin
            up_command = 1'b1;
          end else begin
            accepted = 1'b0;
          end
        end
        BIST_CMD: begin
          if (command_data[0]) begin
            if (power_state == STATE_ON && !bist_busy) begin
              bist_start = 1'b1;
            end else begin
              accepted = 1'b0;
            end
          end
        end
        PWR_ERR:                 power_clear = command_data;
        AXI_ERR:                 axi_clear   = command_data;
        PWR_TIMEOUT, PWR_SETTLE: accepted    = 1'b1;
        default:                 accepted    = 1'b0;
      endcase
    end
  end

  // ---------------------------------------------------------------------
  // Power settings
  // ---------------------------------------------------------------------
  // Written and read over the handshake and reset with the core, so the
  // sequencer never reads a value from the other clock domain.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      timeout_cycles <= 16'hFFFF;
      settle_cycles  <= 8'h40;
    end else if (execute && request_write) begin
      if (request_index == PWR_TIMEOUT && request_data[16]) begin
        timeout_cycles[7:0] <= request_data[7:0];
      end
      if (request_index == PWR_TIMEOUT && request_data[17]) begin
        timeout_cycles[15:8] <= request_data[15:8];
      end
      if (request_index == PWR_SETTLE && request_data[16]) begin
        settle_cycles <= request_data[7:0];
      end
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
      PWR_TIMEOUT: read_value = {16'd0, timeout_cycles};
      PWR_SETTLE:  read_value = {24'd0, settle_cycles};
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
