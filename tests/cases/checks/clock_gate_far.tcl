# =====================================================================
# clock_gate_far.tcl
# Slice 5's clock gate moved 30 um east of its clock pin
# =====================================================================

foreach inst [$block getInsts] {
  if { [string match {g_lane?5?.u_control_north.u_clock_gate.*} [string map { \\ {} } [$inst getName]]] } {
    set gate $inst
  }
}
lassign [$gate getLocation] x y
$gate setPlacementStatus PLACED
$gate setLocation [expr { $x + [ord::microns_to_dbu 30.0] }] $y
