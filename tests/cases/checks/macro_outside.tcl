# =====================================================================
# macro_outside.tcl
# Bank 0 SRAM half a micron west of the core
# =====================================================================

set macro [sram 0]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr { $x - [ord::microns_to_dbu 0.5] }] $y
