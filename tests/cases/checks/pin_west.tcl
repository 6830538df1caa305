# =====================================================================
# pin_west.tcl
# apb_psel moved from the west edge to the east edge
# =====================================================================

set port [$block findBTerm apb_psel]
set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set depth [$box dx]
set bottom [$box yMin]
set top [$box yMax]
foreach pin [$port getBPins] {
  odb::dbBPin_destroy $pin
}

set die [$block getDieArea]
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer [expr { [$die xMax] - $depth }] $bottom [$die xMax] $top
$pin setPlacementStatus PLACED
