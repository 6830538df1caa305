// =====================================================================
// gateway_pkg.sv
// Sizes and widths shared by the gateway
// =====================================================================

`timescale 1ns / 1ps
`default_nettype none

// Each unit uses only some of these constants.
/* verilator lint_off UNUSEDPARAM */
package gateway_pkg;

  // ---------------------------------------------------------------------
  // Organisation
  // ---------------------------------------------------------------------
  localparam int SLICES           = 8;
  localparam int BANKS            = 4;
  localparam int SLICE_CORE_PORTS = 2;
  localparam int CORE_PORTS       = SLICES * SLICE_CORE_PORTS;
  localparam int BANK_ROWS        = 256;

  // ---------------------------------------------------------------------
  // Queue and table depths
  // ---------------------------------------------------------------------
  localparam int WB_DEPTH  = 6;
  localparam int RQ_DEPTH  = 8;
  localparam int WR_BURSTS = 8;
  localparam int RD_BURSTS = 8;
  localparam int TAGS      = 64;

  // ---------------------------------------------------------------------
  // Widths
  // ---------------------------------------------------------------------
  localparam int WORD_BITS      = 64;
  localparam int STROBE_BITS    = WORD_BITS / 8;
  localparam int BANK_BITS      = 2;
  localparam int ROW_BITS       = 8;
  localparam int WORD_ADDR_BITS = ROW_BITS + BANK_BITS;
  localparam int SLICE_BITS     = 3;
  localparam int LINE_ADDR_BITS = 10;
  localparam int LINE_BITS      = SLICES * WORD_BITS;
  localparam int LINE_STROBES   = SLICES * STROBE_BITS;
  localparam int AXI_ADDR_BITS  = 16;
  localparam int AXI_ID_BITS    = 6;
  localparam int AXI_LEN_BITS   = 8;
  localparam int TAG_BITS       = 6;
  localparam int APB_ADDR_BITS  = 12;
  localparam int APB_DATA_BITS  = 32;
  localparam int SLICE_CHAINS   = 4;
  localparam int SCAN_CHAINS    = 40;

endpackage
/* verilator lint_on UNUSEDPARAM */

`default_nettype wire
