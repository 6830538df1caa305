// =====================================================================
// fakeram_free.sv
// SRAM stand-in with free read data
// =====================================================================

`default_nettype none

module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output wire [63:0] rd_out
);

  (* anyseq *) wire [63:0] word;

  assign rd_out = word;

endmodule

`default_nettype wire
