# =====================================================================
# macro_overlap.tcl
# Bank 1 SRAM pushed down onto bank 0
# =====================================================================

set lower [[sram 0] getBBox]
set upper [sram 1]
$upper setPlacementStatus PLACED
$upper setLocation [$lower xMin] [expr { [$lower yMin] + [$lower dy] / 2 }]
