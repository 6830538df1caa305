# =====================================================================
# pin_order.tcl
# Pin order of a level for integration
# =====================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set die [$block getDieArea]

# ---------------------------------------------------------------------
# Pins by edge
# ---------------------------------------------------------------------

# Each signal pin goes to the edge its shape touches, and the pins of an
# edge are listed west to east or south to north. Supply pins are straps
# over the block, not edge pins, and are left out.
set rows {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    if { [$box yMax] >= [$die yMax] } {
      set edge north
      set place $x
    } elseif { [$box yMin] <= [$die yMin] } {
      set edge south
      set place $x
    } elseif { [$box xMin] <= [$die xMin] } {
      set edge west
      set place $y
    } elseif { [$box xMax] >= [$die xMax] } {
      set edge east
      set place $y
    } else {
      error "pin [$bterm getName] touches no edge of the die"
    }
    lappend rows [list $edge $place [$bterm getName] [$bterm getIoType] $layer $x $y]
  }
}

set channel [open $::env(PIN_ORDER_FILE) w]
puts $channel "edge,name,direction,layer,x_um,y_um"
foreach edge { north east south west } {
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge place name direction layer x y
    puts $channel [format "%s,%s,%s,%s,%.3f,%.3f" $edge $name [string tolower $direction] $layer $x $y]
  }
}
close $channel
puts "pin order: [llength $rows] pins"
