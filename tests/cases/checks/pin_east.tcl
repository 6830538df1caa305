# =====================================================================
# pin_east.tcl
# gw_idle moved from the north edge to the east edge
# =====================================================================

set port [$block findBTerm gw_idle]
foreach pin [$port getBPins] {
  odb::dbBPin_destroy $pin
}

# On the M4 track nearest the middle of the east edge
set die [$block getDieArea]
set layer [$tech findLayer M4]
set tracks [[$block findTrackGrid $layer] getGridY]
set y [lindex $tracks [expr { [llength $tracks] / 2 }]]
set half [expr { [$layer getWidth] / 2 }]
set depth [expr { 4 * [$layer getWidth] }]

set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer [expr { [$die xMax] - $depth }] [expr { $y - $half }] [$die xMax] [expr { $y + $half }]
$pin setPlacementStatus PLACED
