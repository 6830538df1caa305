// =====================================================================
// fakeram_256x64.sv
// Simulation model of the 256 x 64 SRAM macro
// =====================================================================

`timescale 1ns / 1ps
`default_nettype none

module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];
  string       own_path;
  int          own_bank;

  initial begin
    own_path = $sformatf("%m");
    own_bank = sram_fault_pkg::bank_of_path(own_path);
  end

  // ---------------------------------------------------------------------
  // Read with an optional stuck bit
  // ---------------------------------------------------------------------
  function automatic logic [63:0] stored_word(logic [7:0] row);
    logic [63:0] word;
    word = memory[row];
    if (sram_fault_pkg::path_matches(own_path)
        && (sram_fault_pkg::fault_row < 0 || sram_fault_pkg::fault_row == int'(row))) begin
      word[sram_fault_pkg::fault_bit] = sram_fault_pkg::fault_value;
    end
    return word;
  endfunction

  // ---------------------------------------------------------------------
  // Coupling from an aggressor row's rising bit
  // ---------------------------------------------------------------------
  function automatic bit coupling_fires(logic [7:0] row, logic [63:0] data);
    if (sram_fault_pkg::coupling_instance.len() == 0 || int'(row) != sram_fault_pkg::coupling_aggressor) begin
      return 1'b0;
    end
    return memory[row][sram_fault_pkg::coupling_bit] === 1'b0 && data[sram_fault_pkg::coupling_bit] === 1'b1
           && sram_fault_pkg::coupling_matches(own_path);
  endfunction

  // ---------------------------------------------------------------------
  // Port
  // ---------------------------------------------------------------------
  // A write returns the old word on rd_out. Without ce_in the output holds.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= stored_word(addr_in);
      if (we_in) begin
        memory[addr_in] <= wd_in;
        if (coupling_fires(addr_in, wd_in)) begin
          memory[sram_fault_pkg::coupling_victim][sram_fault_pkg::coupling_bit] <= sram_fault_pkg::coupling_value;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Enable count
  // ---------------------------------------------------------------------
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      sram_fault_pkg::count_enable(own_bank);
    end
  end

endmodule

`default_nettype wire
