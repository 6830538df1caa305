# =====================================================================
# gate.tcl
# Constraint, macro and supply gate on a placed level
# =====================================================================

source [file join [file dirname [info script]] layout.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set block [load_layout [required_env CHECK_LAYOUT]]
set tech [[ord::get_db] getTech]

# ---------------------------------------------------------------------
# Constraints of every mode
# ---------------------------------------------------------------------

# Each SDC is a mode of its own. The first takes the flow's corners and
# the others a slow scene each, which is all that the checks below need.
# The tool warns on every constraint that names nothing or does nothing,
# so any warning while a file is read fails the gate.
set modes {}
set sdc_warnings {}
foreach sdc [required_env CHECK_SDC] {
  set mode [file rootname [file tail $sdc]]
  regsub "^[required_env DESIGN_NAME]_" $mode {} mode
  if { ![file isfile $sdc] } {
    lappend sdc_warnings "$mode: no file $sdc"
    continue
  }
  set_mode $mode
  if { [llength $modes] > 0 } {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  }
  redirect_string_begin
  set failed [catch { read_sdc $sdc } message]
  set text [redirect_string_end]
  foreach line [split $text \n] {
    if { [string trim $line] ne "" } {
      lappend sdc_warnings "$mode: [string trim $line]"
    }
  }
  if { $failed } {
    lappend sdc_warnings "$mode: $message"
  }
  lappend modes $mode
}

check constraints {
  list "[llength $modes] modes read, [llength $sdc_warnings] constraints that match nothing or fail" \
    [expr { [llength $sdc_warnings] == 0 && [llength $modes] > 0 }] $sdc_warnings
}

# ---------------------------------------------------------------------
# Unconstrained endpoints
# ---------------------------------------------------------------------

# An endpoint fails only if no mode times it: the scan inputs at the
# head of each chain are false paths in the functional modes and are
# timed in shift.
proc unconstrained_endpoints { mode } {
  set_mode $mode
  redirect_string_begin
  check_setup -unconstrained_endpoints -verbose
  set text [redirect_string_end]

  set count 0
  set pins {}
  foreach line [split $text \n] {
    if { [regexp {^Warning: There (?:are|is) ([0-9]+) unconstrained endpoints?\.$} $line -> count] } {
      continue
    }
    if { [regexp {^  (\S+)$} $line -> pin] } {
      lappend pins $pin
      continue
    }
    if { [string trim $line] ne "" } {
      error "check_setup line not understood in mode $mode: $line"
    }
  }
  if { $count != [llength $pins] } {
    error "check_setup counts $count unconstrained endpoints in mode $mode and lists [llength $pins]"
  }
  return $pins
}

check endpoints {
  set counts {}
  foreach mode $modes {
    set pins [unconstrained_endpoints $mode]
    lappend counts "$mode [llength $pins]"
    if { ![info exists untimed] } {
      set untimed $pins
      continue
    }
    set still {}
    foreach pin $untimed {
      if { $pin in $pins } {
        lappend still $pin
      }
    }
    set untimed $still
  }
  if { [llength $modes] == 0 } {
    error "no mode was read"
  }
  list "unconstrained by mode: [join $counts {, }]; [llength $untimed] in every mode" \
    [expr { [llength $untimed] == 0 }] [lmap pin $untimed { string cat "unconstrained in every mode: " $pin }]
}

# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------

# A macro is legal when it is placed, lies inside the core, overlaps no
# other instance, sits on the manufacturing grid, and has every signal
# pin on a routing track of its layer, which is the grid that the macro
# placer snaps to.
proc pin_layer { iterm } {
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  return [[lindex [$mpin getGeometry] 0] getTechLayer]
}

proc off_track_pins { block inst } {
  set off 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in { POWER GROUND } } {
      continue
    }
    set layer [pin_layer $iterm]
    set grid [$block findTrackGrid $layer]
    if { $grid eq "NULL" } {
      error "layer [$layer getName] has no tracks"
    }
    set box [$iterm getBBox]
    if { [$layer getDirection] eq "HORIZONTAL" } {
      set tracks [$grid getGridY]
      set centre [$box yCenter]
    } else {
      set tracks [$grid getGridX]
      set centre [$box xCenter]
    }
    if { [lsearch -sorted -integer -exact $tracks $centre] < 0 } {
      incr off
    }
  }
  return $off
}

check macros {
  set core [$block getCoreArea]
  set grid [expr { [$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1 }]
  set macros {}
  set others {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    } else {
      lappend others $inst
    }
  }

  set faults {}
  foreach macro $macros {
    set name [name_of $macro]
    if { ![$macro isPlaced] } {
      lappend faults "$name is not placed"
      continue
    }
    set box [$macro getBBox]
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend faults "$name lies outside the core"
    }
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if { $value % $grid != 0 } {
        lappend faults "$name is off the manufacturing grid"
        break
      }
    }
    set off [off_track_pins $block $macro]
    if { $off > 0 } {
      lappend faults "$name has $off signal pins off the routing tracks"
    }
    foreach other [concat $macros $others] {
      if { $other eq $macro || ![$other isPlaced] } {
        continue
      }
      set other_box [$other getBBox]
      if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
           && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        lappend faults "$name overlaps [name_of $other]"
      }
    }
  }
  list "[llength $macros] macros, [llength $faults] faults" \
    [expr { [llength $macros] > 0 && [llength $faults] == 0 }] $faults
}

# ---------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------

# Every supply pin is on a supply net of its kind, and the shapes of
# each supply net form one connected grid.
check supplies {
  set faults {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type ni { POWER GROUND } } {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        lappend faults "[name_of $inst]/[[$iterm getMTerm] getName] is unconnected"
      } elseif { [$net getSigType] ne $type } {
        lappend faults "[name_of $inst]/[[$iterm getMTerm] getName] ($type) is on [$net getName]"
      }
    }
  }

  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] in { POWER GROUND } } {
      lappend nets [$net getName]
      redirect_string_begin
      set failed [catch { check_power_grid -net [$net getName] } connected]
      set text [redirect_string_end]
      if { $failed || !$connected } {
        lappend faults "[$net getName] grid is not connected: [string trim $text] $connected"
      }
    }
  }
  if { [llength $nets] == 0 } {
    error "the design has no supply net"
  }
  list "$pins supply pins on [join $nets {, }], [llength $faults] faults" \
    [expr { [llength $faults] == 0 }] $faults
}

finish gate
