# =====================================================================
# macro_r0.tcl
# Bank 0 SRAM turned from MY to R0 in its own place
# =====================================================================

set macro [sram 0]
set box [$macro getBBox]
set x [$box xMin]
set y [$box yMin]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation $x $y
