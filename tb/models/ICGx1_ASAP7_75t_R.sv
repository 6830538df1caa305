// =====================================================================
// ICGx1_ASAP7_75t_R.sv
// Behavioural model of the integrated clock gate cell
// =====================================================================

`timescale 1ns / 1ps
`default_nettype none

module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

`default_nettype wire
