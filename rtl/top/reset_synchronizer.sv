// =====================================================================
// reset_synchronizer.sv
// Internal reset of one clock domain
// =====================================================================

`timescale 1ns / 1ps
`default_nettype none

module reset_synchronizer (
  input  wire clk,
  input  wire reset_in_n,
  input  wire test_mode,
  output wire reset_n
);

  logic reset_sync_n;

  sync_bit #(
    .STAGES (2)
  ) u_sync (
    .clk (clk),
    .d   (reset_in_n),
    .q   (reset_sync_n)
  );

  // Scan test takes the reset straight from its pin.
  assign reset_n = test_mode ? reset_in_n : reset_sync_n;

endmodule

`default_nettype wire
