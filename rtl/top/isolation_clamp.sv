// =====================================================================
// isolation_clamp.sv
// Clamp of slice outputs to zero
// =====================================================================

`timescale 1ns / 1ps
`default_nettype none

module isolation_clamp #(
  parameter int WIDTH = 1
) (
  input  wire [WIDTH-1:0] data_in,
  input  wire             pass,
  output wire [WIDTH-1:0] data_out
);

  assign data_out = data_in & {WIDTH{pass}};

endmodule

`default_nettype wire
