# =====================================================================
# pin_order.tcl
# Pin order of a level for integration
# =====================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set die [$block getDieArea]
set scan_ports { scan_in* scan_out* scan_en test_mode }

proc is_scan { name } {
  foreach pattern $::scan_ports {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------------
# Signal pins by edge
# ---------------------------------------------------------------------

# Each signal pin goes to the edge its shape touches, and the pins of an
# edge are listed west to east or south to north. The width is the
# shape's extent along its edge.
set signals {}
set scan {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
      set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      set dx [ord::dbu_to_microns [$box getDX]]
      set dy [ord::dbu_to_microns [$box getDY]]

      # Supply pins are straps over the block, so they have no edge and
      # their width is the strap's.
      if { $type in { POWER GROUND } } {
        lappend supplies [list over $x $name [string tolower $type] $layer $x $y [expr { min($dx, $dy) }]]
        continue
      }

      if { [$box yMax] >= [$die yMax] } {
        set row [list north $x $name [string tolower [$bterm getIoType]] $layer $x $y $dx]
      } elseif { [$box yMin] <= [$die yMin] } {
        set row [list south $x $name [string tolower [$bterm getIoType]] $layer $x $y $dx]
      } elseif { [$box xMin] <= [$die xMin] } {
        set row [list west $y $name [string tolower [$bterm getIoType]] $layer $x $y $dy]
      } elseif { [$box xMax] >= [$die xMax] } {
        set row [list east $y $name [string tolower [$bterm getIoType]] $layer $x $y $dy]
      } else {
        error "pin $name touches no edge of the die"
      }
      if { [is_scan $name] } {
        lappend scan $row
      } else {
        lappend signals $row
      }
    }
  }
}

# ---------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------

# Signal pins first, then the scan ports and the supply straps apart,
# each group in edge order.
set channel [open $::env(PIN_ORDER_FILE) w]
puts $channel "group,edge,name,direction,layer,x_um,y_um,width_um"
foreach { group rows } [list signal $signals scan $scan] {
  foreach edge { north east south west } {
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
      lassign $row edge place name direction layer x y width
      puts $channel [format "%s,%s,%s,%s,%s,%.3f,%.3f,%.3f" $group $edge $name $direction $layer $x $y $width]
    }
  }
}
foreach row [lsort -index 2 [lsort -index 4 [lsort -real -index 5 [lsort -real -index 6 $supplies]]]] {
  lassign $row edge place name direction layer x y width
  puts $channel [format "supply,%s,%s,%s,%s,%.3f,%.3f,%.3f" $edge $name $direction $layer $x $y $width]
}
close $channel
puts "pin order: [llength $signals] signal, [llength $scan] scan and [llength $supplies] supply shapes"
