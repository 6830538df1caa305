# =====================================================================
# control_far.tcl
# Slice 3's south isolation register moved below slice 0
# =====================================================================

foreach inst [$block getInsts] {
  if { [string match {g_lane?3?.u_control_south.isolate_q*} [string map { \\ {} } [$inst getName]]] } {
    set register $inst
  }
}
lassign [$register getLocation] x y
$register setPlacementStatus PLACED
set shift [expr { [[[slice 3] getBBox] xMin] - [[[slice 0] getBBox] xMin] }]
$register setLocation [expr { $x - $shift }] $y
