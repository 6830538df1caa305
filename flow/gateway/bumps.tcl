# =====================================================================
# bumps.tcl
# Bump map of the top on its 50 um grid
# =====================================================================

# Pitch and pad of the bump grid, in um.
set ::bump_pitch 50.0
set ::bump_pad   16.0

# x extent of each slice, west to east, in um.
proc slice_spans { } {
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq "bank_slice" } {
      set box [$inst getBBox]
      lappend spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
  }
  return [lsort -real -index 0 $spans]
}

# The slice whose outline holds the whole pad of a bump at x, or -1.
proc slice_under { x spans } {
  set half [expr { $::bump_pad / 2 }]
  set index 0
  foreach span $spans {
    lassign $span left right
    if { $x - $half >= $left && $x + $half <= $right } {
      return $index
    }
    incr index
  }
  return -1
}

# The nine column positions. The grid is shifted in steps of 0.25 um to
# put a column over as many slices as possible, and among equal shifts
# the one whose columns stand nearest the centres of their slices is
# kept.
proc bump_columns { } {
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
  set spans [slice_spans]
  set span [expr { 8 * $::bump_pitch }]
  set best ""
  for { set x0 [expr { $::bump_pad / 2 }] } { $x0 + $span + $::bump_pad / 2 <= $width } { set x0 [expr { $x0 + 0.25 }] } {
    set covered {}
    set offset 0.0
    for { set column 0 } { $column < 9 } { incr column } {
      set x [expr { $x0 + $column * $::bump_pitch }]
      set slice [slice_under $x $spans]
      if { $slice >= 0 && $slice ni $covered } {
        lappend covered $slice
        lassign [lindex $spans $slice] left right
        set offset [expr { max($offset, abs($x - ($left + $right) / 2)) }]
      }
    }
    set score [list [llength $covered] [expr { -$offset }]]
    if { $best eq "" || [lindex $score 0] > [lindex $best 0] ||
         ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] > [lindex $best 1]) } {
      set best [concat $score $x0]
    }
  }
  set x0 [lindex $best 2]
  return [lmap column { 0 1 2 3 4 5 6 7 8 } { expr { $x0 + $column * $::bump_pitch } }]
}

# Sites of the bump grid, as {x y net} in um. The north row lies over
# the north strip and alternates VSS and VDD, with VSS at both ends,
# where the north strip's corners are farthest from the VSS bumps over
# the slices. Over the slice row every
# slice has a column of its own. A type A slice takes VDD_SW in the
# outer two rows and VSS in the middle one, type B the reverse. The
# types alternate from each end of the row, so that both end slices,
# which draw from one side only, are type A, and the two runs meet in
# the middle with two type A slices side by side. A column over no slice
# takes VSS, and VDD in its south row, which feeds the south strip.
proc bump_sites { } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set spans [slice_spans]
  set count [llength $spans]
  set columns [bump_columns]
  set slice_master [[ord::get_db] findMaster bank_slice]
  set row_top [expr { $::env(SLICE_ROW_Y) + [ord::dbu_to_microns [$slice_master getHeight]] }]

  set under {}
  foreach x $columns {
    lappend under [slice_under $x $spans]
  }
  for { set slice 0 } { $slice < $count } { incr slice } {
    if { $slice ni $under } {
      error "slice $slice lies under no bump column"
    }
  }

  set north_y [expr { ($row_top + [ord::dbu_to_microns [$die yMax]]) / 2 }]
  set sites {}
  for { set row 0 } { $row < 4 } { incr row } {
    set y [expr { $north_y - (3 - $row) * $::bump_pitch }]
    for { set column 0 } { $column < 9 } { incr column } {
      set x [lindex $columns $column]
      set slice [lindex $under $column]
      if { $row == 3 } {
        set net [expr { $column % 2 == 0 ? "VSS" : "VDD" }]
      } elseif { $slice < 0 } {
        set net [expr { $row == 0 ? "VDD" : "VSS" }]
      } else {
        set rank [expr { $slice <= $count / 2 ? $slice : $count - 1 - $slice }]
        set outer [expr { $row != 1 }]
        set net [expr { ($rank % 2 == 0) == $outer ? "VDD_SW" : "VSS" }]
      }
      lappend sites [list $x $y $net]
    }
  }
  return $sites
}

# Feed points of the bumps, as {net x y} in um. A pad touches each M9
# strap of its own net that it covers along the whole overlap, so every
# such strap gets a point at its centre line every 2 um of the overlap.
proc bump_feed_points { } {
  set block [ord::get_db_block]
  set half [expr { $::bump_pad / 2 }]
  set step 2.0
  set points {}
  foreach site [bump_sites] {
    lassign $site x y net
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] ne "M9" } {
          continue
        }
        set x0 [expr { max($x - $half, [ord::dbu_to_microns [$box xMin]]) }]
        set x1 [expr { min($x + $half, [ord::dbu_to_microns [$box xMax]]) }]
        set y0 [expr { max($y - $half, [ord::dbu_to_microns [$box yMin]]) }]
        set y1 [expr { min($y + $half, [ord::dbu_to_microns [$box yMax]]) }]
        if { $x0 >= $x1 || $y0 >= $y1 } {
          continue
        }
        set count [expr { max(1, int(floor(($y1 - $y0) / $step))) }]
        set first [expr { ($y0 + $y1) / 2 - ($count - 1) * $step / 2 }]
        for { set index 0 } { $index < $count } { incr index } {
          lappend points [list $net [expr { ($x0 + $x1) / 2 }] [expr { $first + $index * $step }]]
        }
        incr found
      }
    }
    if { $found == 0 } {
      error "bump at $x $y of $net covers no M9 strap of its net"
    }
  }
  return $points
}
