# =====================================================================
# regions.tcl
# Per-slice control registers and north clamps beside each slice
# =====================================================================

# Each slice's isolation, reset and clock-enable registers, its reset
# synchronizer and its clock gate stand in the north strip right above
# the slice's clock pin, and the registers that clamp its core ports in
# the south strip right below the slice's middle. A single set at the
# west end could not reach slice 7's clamps within the core output
# budget. Each group gets a small fence of its own, which this placer
# keeps every other cell out of, so it spans only a few rows.
#
# Synthesis leaves the gates between those registers and the slice's
# reset pin without their module's name. They join the north fence by
# netlist, since the local reset also feeds the south clamps, and
# unfenced the placer put its gate in the south strip, which sent the
# slice reset twice across the slice (-168 ps).
#
# The north clamps, one gate for each slice output on that edge, get a
# fence of their own in the rows above the control fence, across the
# span of the slice's north output pins. Without it the clamps of the
# credit and status outputs would be drawn toward their readers at the
# centre and the west end of the strip, away from the isolation register
# that opens them.

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set half_width [ord::microns_to_dbu 3.0]
set rows 8

# The clamps fill a fifth of their fence. Hold repair puts up to two
# buffers in front of many clamps, and these join the fence. With the
# clamps at 0.4, the fence of slice 4 was 99% full after routing, and
# the ECO stage could not legalize its repairs.
set clamp_fill 0.2
set clamp_margin [ord::microns_to_dbu 1.0]

# A fence named after its group, with the instances whose names match
# the pattern, if any, and those listed.
proc fence_group { name box pattern { extra {} } } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members 0
  if { $pattern ne "" } {
    foreach inst [$block getInsts] {
      if { [regexp $pattern [string map { \\ {} } [$inst getName]]] } {
        $group addInst $inst
        incr members
      }
    }
    if { $members == 0 } {
      error "no instance matches $pattern for $name"
    }
  }
  if { $members + [llength $extra] == 0 } {
    error "no instance for $name"
  }
  foreach inst $extra {
    $group addInst $inst
  }
  puts [format "Fence %s: %d cells by name and %d by netlist at x %.2f to %.2f, y %.2f to %.2f um." \
    $name $members [llength $extra] \
    {*}[lmap value [list [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]] \
      { ord::dbu_to_microns $value }]]
}

# The clamp that reads each output pin on the north edge of a slice,
# with the pin's x. Each output must have exactly one reader, since
# synthesis keeps every clamp as a gate of its own.
proc north_clamps { slice } {
  set middle [[$slice getBBox] yCenter]
  set clamps {}
  foreach iterm [$slice getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { $y < $middle } {
      continue
    }
    set readers {}
    foreach load [[$iterm getNet] getITerms] {
      if { [$load getInst] ne $slice && [$load isInputSignal] } {
        lappend readers [$load getInst]
      }
    }
    if { [llength $readers] != 1 } {
      error "[$slice getName]/[$mterm getName] has [llength $readers] readers, not one clamp"
    }
    lappend clamps [list [lindex $readers 0] $x]
  }
  return $clamps
}

# The gates that drive an instance pin, back to registers, blocks and
# ports.
proc fanin_gates { iterm } {
  set gates {}
  set seen {}
  set nets [list [$iterm getNet]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      set master [$inst getMaster]
      if { ![$driver isOutputSignal] || [$master isBlock] || [$master isSequential] } {
        continue
      }
      lappend gates $inst
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $gates
}

# The lower edge of the first row above y, or the upper edge of the
# last row below it, among the rows that the floorplan left at x.
proc row_edge { y direction x } {
  set edge ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { [$box xMin] > $x || [$box xMax] < $x } {
      continue
    }
    if { $direction eq "above" && [$box yMin] >= $y && ($edge eq "" || [$box yMin] < $edge) } {
      set edge [$box yMin]
    }
    if { $direction eq "below" && [$box yMax] <= $y && ($edge eq "" || [$box yMax] > $edge) } {
      set edge [$box yMax]
    }
  }
  return $edge
}

# Reset gates of each slice, less those that several slices share (the
# test-mode inverter and the buffers of rst_n)
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "bank_slice" } {
    lappend slices $inst
  }
}
set owners {}
foreach inst $slices {
  foreach gate [lsort -unique [fanin_gates [$inst findITerm rst_n]]] {
    dict lappend owners $gate [$inst getName]
  }
}
set reset_gates {}
dict for { gate owner } $owners {
  if { [llength $owner] == 1 } {
    dict lappend reset_gates [lindex $owner 0] $gate
  }
}

foreach inst $slices {
  regexp {^u_slice_(\d+)$} [$inst getName] -> index
  set slice [$inst getBBox]

  lassign [[$inst findITerm clk] getAvgXY] found clock_x clock_y
  set bottom [row_edge [$slice yMax] above $clock_x]
  fence_group slice_control_north_$index \
    [list [expr { $clock_x - $half_width }] $bottom \
          [expr { $clock_x + $half_width }] [expr { $bottom + $rows * $row_height }]] \
    "^g_lane\\\[$index\\\]\\.u_control_north\\." \
    [expr { [dict exists $reset_gates [$inst getName]] ? [dict get $reset_gates [$inst getName]] : {} }]

  # Timing repair rebuilds some clamps into the logic behind them, as new
  # cells outside the fence, unless they are marked dont_touch. A clamp
  # that drives a port of the top has no logic behind it and stays free,
  # because the port buffer goes in right after its driver.
  set clamps [north_clamps $inst]
  set pins_x [lmap entry $clamps { lindex $entry 1 }]
  set clamp_area 0
  foreach entry $clamps {
    set clamp [lindex $entry 0]
    set to_port 0
    foreach iterm [$clamp getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0 } {
        set to_port 1
      }
    }
    if { !$to_port } {
      $clamp setDoNotTouch 1
    }
    set master [$clamp getMaster]
    set clamp_area [expr { $clamp_area + double([$master getWidth]) * [$master getHeight] }]
  }
  set west [expr { [tcl::mathfunc::min {*}$pins_x] - $clamp_margin }]
  set east [expr { [tcl::mathfunc::max {*}$pins_x] + $clamp_margin }]
  set clamp_rows [expr { int(ceil($clamp_area / ($clamp_fill * ($east - $west) * $row_height))) }]
  set clamp_bottom [expr { $bottom + $rows * $row_height }]
  fence_group slice_clamp_north_$index \
    [list $west $clamp_bottom $east [expr { $clamp_bottom + $clamp_rows * $row_height }]] \
    "" [lmap entry $clamps { lindex $entry 0 }]

  set middle [expr { ([$slice xMin] + [$slice xMax]) / 2 }]
  set top [row_edge [$slice yMin] below $middle]
  fence_group slice_control_south_$index \
    [list [expr { $middle - $half_width }] [expr { $top - $rows * $row_height }] \
          [expr { $middle + $half_width }] $top] \
    "^g_lane\\\[$index\\\]\\.u_control_south\\."
}
