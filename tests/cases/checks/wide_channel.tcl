# =====================================================================
# wide_channel.tcl
# Slice 7 moved 8 um east, away from slice 6
# =====================================================================

lassign [[slice 7] getLocation] x y
[slice 7] setPlacementStatus PLACED
[slice 7] setLocation [expr { $x + [ord::microns_to_dbu 8.0] }] $y
