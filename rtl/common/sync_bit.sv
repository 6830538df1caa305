// =====================================================================
// sync_bit.sv
// Single-bit synchronizer
// =====================================================================

`timescale 1ns / 1ps
`default_nettype none

module sync_bit #(
  parameter int STAGES = 2
) (
  input  wire clk,
  input  wire d,
  output wire q
);

  logic [STAGES-1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q <= {stage_q[STAGES-2:0], d};
  end

  assign q = stage_q[STAGES-1];

endmodule

`default_nettype wire
