// =====================================================================
// sram_fault_pkg.sv
// Stuck-at fault selection for the SRAM model
// =====================================================================

`timescale 1ns / 1ps
`default_nettype none

package sram_fault_pkg;

  // An empty instance name disables the fault. The name is matched as a
  // part of the macro's hierarchical path, for example
  // "u_slice_3.g_bank[2]", after '/' is read as '.' and escapes are dropped.
  string    fault_instance = "";
  bit [5:0] fault_bit      = 6'd0;
  bit       fault_value    = 1'b0;
  int       fault_row      = -1;

  function automatic void inject(string bank_path, bit [5:0] bit_index, bit stuck_value, int row = -1);
    fault_instance = bank_path;
    fault_bit      = bit_index;
    fault_value    = stuck_value;
    fault_row      = row;
  endfunction

  function automatic void clear();
    fault_instance = "";
  endfunction

  function automatic string normalize(string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "/") begin
        result = {result, "."};
      end else if (path[i] != "\\" && path[i] != " ") begin
        result = {result, path.substr(i, i)};
      end
    end
    return result;
  endfunction

  function automatic bit path_matches(string path);
    string name;
    string full;
    name = normalize(fault_instance);
    full = normalize(path);
    if (name.len() == 0 || name.len() > full.len()) begin
      return 1'b0;
    end
    for (int i = 0; i + name.len() <= full.len(); i++) begin
      if (full.substr(i, i + name.len() - 1) == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage

`default_nettype wire
