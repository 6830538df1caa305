// =====================================================================
// gateway_top_pkg.sv
// Types shared by the units of the top
// =====================================================================

`timescale 1ns / 1ps
`default_nettype none

// Each unit uses only some of these.
/* verilator lint_off UNUSEDPARAM */
package gateway_top_pkg;

  // AXI burst as captured at the address handshake
  typedef struct packed {
    logic       normal;
    logic [5:0] id;
    logic [9:0] line;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] kind;
  } burst_t;

  localparam int BURST_BITS = 30;

  localparam logic [1:0] BURST_INCR = 2'd1;
  localparam logic [1:0] BURST_WRAP = 2'd2;

endpackage
/* verilator lint_on UNUSEDPARAM */

`default_nettype wire
