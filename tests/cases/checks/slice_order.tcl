# =====================================================================
# slice_order.tcl
# Slices 2 and 3 swapped in the row
# =====================================================================

set second [[slice 2] getLocation]
set third [[slice 3] getLocation]
foreach index { 2 3 } location [list $third $second] {
  [slice $index] setPlacementStatus PLACED
  [slice $index] setLocation {*}$location
}
