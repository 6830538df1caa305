// =====================================================================
// slice_control_south.sv
// Core port clamp registers below one slice
// =====================================================================

`timescale 1ns / 1ps
`default_nettype none

module slice_control_south (
  input  wire  clk,
  input  wire  local_reset_n,
  input  wire  test_mode,

  // Sequencer commands, one cycle ahead
  input  wire  isolate_command,
  input  wire  core_open_command,

  output wire  south_pass,
  output wire  core_pass
);

  logic isolate_q;
  logic core_open_q;

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      isolate_q   <= 1'b1;
      core_open_q <= 1'b0;
    end else begin
      isolate_q   <= isolate_command;
      core_open_q <= core_open_command;
    end
  end

  // core_pass clamps core_ready and gates core_valid into the slice, so
  // both sides of a core port see the same handshake.
  assign south_pass = test_mode | (~isolate_q & local_reset_n);
  assign core_pass  = test_mode | (core_open_q & local_reset_n);

endmodule

`default_nettype wire
