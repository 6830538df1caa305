# =====================================================================
# pin_order.tcl
# core_addr[0] and core_addr[1] swapped
# =====================================================================

proc pin_shape { name } {
  set port [[ord::get_db_block] findBTerm $name]
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  return [list $port [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set first [pin_shape {core_addr[0]}]
set second [pin_shape {core_addr[1]}]
foreach shape [list $first $second] other [list $second $first] {
  set port [lindex $shape 0]
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin {*}[lrange $other 1 end]
  $pin setPlacementStatus PLACED
}
