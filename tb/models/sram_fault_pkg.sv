// =====================================================================
// sram_fault_pkg.sv
// Stuck-at fault selection for the SRAM model
// =====================================================================

`timescale 1ns / 1ps
`default_nettype none

package sram_fault_pkg;

  // An empty instance name disables the fault. The name is matched
  // against the macro's hierarchical path, for example "u_slice_3.g_bank[2]",
  // after '/' is read as '.' and escapes are dropped.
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

  // Each part of the name must appear in the path, in order, so that a
  // flattened netlist's "u_g_bank[2]" still matches "g_bank[2]".
  function automatic bit path_matches(string path);
    string name;
    string full;
    string part;
    int    from;
    int    found;
    name = normalize(fault_instance);
    full = normalize(path);
    if (name.len() == 0) begin
      return 1'b0;
    end
    from = 0;
    part = "";
    for (int i = 0; i <= name.len(); i++) begin
      if (i == name.len() || name[i] == ".") begin
        found = -1;
        for (int j = from; j + part.len() <= full.len(); j++) begin
          if (found < 0 && full.substr(j, j + part.len() - 1) == part) begin
            found = j;
          end
        end
        if (found < 0) begin
          return 1'b0;
        end
        from = found + part.len();
        part = "";
      end else begin
        part = {part, name.substr(i, i)};
      end
    end
    return 1'b1;
  endfunction

endpackage

`default_nettype wire
