# =====================================================================
# clock_off_centre.tcl
# clk moved along the north edge, over slice 1
# =====================================================================

set port [$block findBTerm clk]
set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set width [$box dx]
set bottom [$box yMin]
set top [$box yMax]
foreach pin [$port getBPins] {
  odb::dbBPin_destroy $pin
}

set x [expr { [[[slice 1] getBBox] xCenter] - $width / 2 }]
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer $x $bottom [expr { $x + $width }] $top
$pin setPlacementStatus PLACED
