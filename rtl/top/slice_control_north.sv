// =====================================================================
// slice_control_north.sv
// Isolation, reset and clock gate beside one slice
// =====================================================================

`timescale 1ns / 1ps
`default_nettype none

module slice_control_north (
  input  wire  clk,
  input  wire  rst_n,
  input  wire  test_mode,

  // Sequencer commands, one cycle ahead
  input  wire  isolate_command,
  input  wire  reset_command,
  input  wire  clock_command,

  output wire  slice_clk,
  output wire  slice_rst_n,
  output wire  north_pass,
  output wire  local_reset_n
);

  logic isolate_q;
  logic hold_reset_q;
  logic clock_enable_q;

  // ---------------------------------------------------------------------
  // Local reset
  // ---------------------------------------------------------------------
  // Each slice synchronizes rst_n on its own, because a single
  // synchronizer cannot reach every slice's clamps inside the port
  // budgets. The slice reset and both clamp groups of this slice use this
  // copy, so they close in the same cycle.
  reset_synchronizer u_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_n    (local_reset_n)
  );

  // ---------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      isolate_q      <= 1'b1;
      hold_reset_q   <= 1'b1;
      clock_enable_q <= 1'b0;
    end else begin
      isolate_q      <= isolate_command;
      hold_reset_q   <= reset_command;
      clock_enable_q <= clock_command;
    end
  end

  // ---------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable_q),
    .test_enable (test_mode),
    .gated_clk   (slice_clk)
  );

  // Scan test releases the slice with the local reset, which the pin
  // asserts at once. A multiplexer on the pin would keep it live past the
  // synchronizer while test_mode is low.
  assign slice_rst_n = local_reset_n & (~hold_reset_q | test_mode);
  assign north_pass  = test_mode | (~isolate_q & local_reset_n);

endmodule

`default_nettype wire
