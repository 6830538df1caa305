// =====================================================================
// sram_fault_pkg.sv
// SRAM model faults and enable counts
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

  // Coupling fault: a write that takes one bit of the aggressor row from
  // 0 to 1 forces the same bit of the victim row to the given value.
  string    coupling_instance  = "";
  int       coupling_aggressor = 0;
  int       coupling_victim    = 0;
  bit [5:0] coupling_bit       = 6'd0;
  bit       coupling_value     = 1'b0;

  function automatic void inject_coupling(string bank_path, int aggressor_row, int victim_row, bit [5:0] bit_index,
                                          bit forced_value);
    coupling_instance  = bank_path;
    coupling_aggressor = aggressor_row;
    coupling_victim    = victim_row;
    coupling_bit       = bit_index;
    coupling_value     = forced_value;
  endfunction

  function automatic void clear();
    fault_instance    = "";
    coupling_instance = "";
  endfunction

  // Enable counts while counting is set, indexed 4 * slice + bank. The
  // macros find their bank from their own path, and one that finds none
  // is counted as unplaced.
  bit counting      = 1'b0;
  int enables[32]   = '{default: 0};
  int unplaced      = 0;

  function automatic int bank_of_path(string path);
    for (int s = 0; s < 8; s++) begin
      for (int b = 0; b < 4; b++) begin
        if (name_matches($sformatf("u_slice_%0d.g_bank[%0d]", s, b), path)) begin
          return 4 * s + b;
        end
      end
    end
    return -1;
  endfunction

  function automatic void count_enable(int index);
    if (!counting) begin
      return;
    end
    if (index < 0) begin
      unplaced++;
    end else begin
      enables[index]++;
    end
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
    return name_matches(fault_instance, path);
  endfunction

  function automatic bit coupling_matches(string path);
    return name_matches(coupling_instance, path);
  endfunction

  function automatic bit name_matches(string selected, string path);
    string name;
    string full;
    string part;
    int    from;
    int    found;
    if (selected.len() == 0) begin
      return 1'b0;
    end
    name = normalize(selected);
    full = normalize(path);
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
