# =====================================================================
# macro_off_track.tcl
# Bank 2 SRAM a quarter of an M4 pitch off its tracks
# =====================================================================

set macro [sram 2]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation $x [expr { $y + [ord::microns_to_dbu 0.012] }]
