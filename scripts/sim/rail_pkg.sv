// =====================================================================
// rail_pkg.sv
// State of the switched rail in the harnesses
// =====================================================================

`timescale 1ns / 1ps

package rail_pkg;

  // Written by the harness's regulator and read by the slice model
  bit rail_on = 1'b1;

endpackage
