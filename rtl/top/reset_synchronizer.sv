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

  // In scan test the pin asserts the reset at once, and the synchronizer,
  // whose flops are on the chains, releases it. An AND of the two keeps
  // the pin away from every register while test_mode is low, where a
  // multiplexer built without hazards would keep it on a live pin.
  assign reset_n = reset_sync_n & (reset_in_n | !test_mode);

endmodule

`default_nettype wire
