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
# the one nearest the middle of the die is kept.
proc bump_columns { } {
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
  set spans [slice_spans]
  set span [expr { 8 * $::bump_pitch }]
  set centred [expr { ($width - $span) / 2 }]
  set best ""
  for { set x0 [expr { $::bump_pad / 2 }] } { $x0 + $span + $::bump_pad / 2 <= $width } { set x0 [expr { $x0 + 0.25 }] } {
    set covered {}
    for { set column 0 } { $column < 9 } { incr column } {
      set slice [slice_under [expr { $x0 + $column * $::bump_pitch }] $spans]
      if { $slice >= 0 && $slice ni $covered } {
        lappend covered $slice
      }
    }
    set score [list [llength $covered] [expr { -abs($x0 - $centred) }]]
    if { $best eq "" || [lindex $score 0] > [lindex $best 0] ||
         ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] > [lindex $best 1]) } {
      set best [concat $score $x0]
    }
  }
  set x0 [lindex $best 2]
  return [lmap column { 0 1 2 3 4 5 6 7 8 } { expr { $x0 + $column * $::bump_pitch } }]
}

# Sites of the bump grid, as {x y net} in um. The north row lies over
# the north strip and alternates VDD and VSS. The three rows over the
# slices carry VDD_SW and VSS in a checkerboard, but a VDD_SW site whose
# pad would reach into a channel goes to VDD, so that every VDD_SW bump
# lies over one slice. A slice under no column draws its VDD_SW along
# M8 from its neighbours, so the columns beside such a gap take VDD_SW
# at every row over the slices.
proc bump_sites { } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set spans [slice_spans]
  set columns [bump_columns]
  set slice_master [[ord::get_db] findMaster bank_slice]
  set row_top [expr { $::env(SLICE_ROW_Y) + [ord::dbu_to_microns [$slice_master getHeight]] }]

  set under {}
  foreach x $columns {
    lappend under [slice_under $x $spans]
  }
  set feeds {}
  for { set column 0 } { $column < 9 } { incr column } {
    set here [lindex $under $column]
    set west [expr { $column > 0 ? [lindex $under [expr { $column - 1 }]] : $here }]
    set east [expr { $column < 8 ? [lindex $under [expr { $column + 1 }]] : $here }]
    set gap 0
    foreach neighbour [list $west $east] {
      if { $here >= 0 && ($neighbour < 0 || abs($neighbour - $here) > 1) } {
        set gap 1
      }
    }
    lappend feeds $gap
  }

  set north_y [expr { ($row_top + [ord::dbu_to_microns [$die yMax]]) / 2 }]
  set sites {}
  for { set row 0 } { $row < 4 } { incr row } {
    set y [expr { $north_y - (3 - $row) * $::bump_pitch }]
    for { set column 0 } { $column < 9 } { incr column } {
      set x [lindex $columns $column]
      if { $row == 3 } {
        set net [expr { $column % 2 == 0 ? "VDD" : "VSS" }]
      } elseif { [lindex $feeds $column] } {
        set net VDD_SW
      } elseif { ($row + $column) % 2 == 0 } {
        set net [expr { [lindex $under $column] >= 0 ? "VDD_SW" : "VDD" }]
      } else {
        set net VSS
      }
      lappend sites [list $x $y $net]
    }
  }
  return $sites
}
