# =====================================================================
# regions.tcl
# Per-slice control registers beside each slice's clamps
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

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set half_width [ord::microns_to_dbu 3.0]
set rows 8

# A fence named after its group, with the instances whose names match
# and those listed.
proc fence_group { name box pattern { extra {} } } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if { [regexp $pattern [string map { \\ {} } [$inst getName]]] } {
      $group addInst $inst
      incr members
    }
  }
  if { $members == 0 } {
    error "no instance matches $pattern for $name"
  }
  foreach inst $extra {
    $group addInst $inst
  }
  puts [format "Fence %s: %d cells by name and %d by netlist at x %.2f to %.2f, y %.2f to %.2f um." \
    $name $members [llength $extra] \
    {*}[lmap value [list [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]] \
      { ord::dbu_to_microns $value }]]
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

  set middle [expr { ([$slice xMin] + [$slice xMax]) / 2 }]
  set top [row_edge [$slice yMin] below $middle]
  fence_group slice_control_south_$index \
    [list [expr { $middle - $half_width }] [expr { $top - $rows * $row_height }] \
          [expr { $middle + $half_width }] $top] \
    "^g_lane\\\[$index\\\]\\.u_control_south\\."
}
