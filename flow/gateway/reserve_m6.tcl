# =====================================================================
# reserve_m6.tcl
# The slices' free M6 bands kept free across the whole row
# =====================================================================

# Group wiring crosses the gateway east to west on the M6 tracks that
# every slice keeps free: the first of each period of tracks, counted
# from the slices' lower edge. The top blocks the same tracks from the
# west edge to the east edge, channels included, so that they stay
# continuous.

set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
set die [$block getDieArea]
lassign $::env(M6_RESERVE) reserved period
set row_bottom [ord::microns_to_dbu $::env(SLICE_ROW_Y)]
set row_top [expr { $row_bottom + [[[ord::get_db] findMaster bank_slice] getHeight] }]

set tracks {}
foreach y [[$block findTrackGrid $m6] getGridY] {
  if { $y >= $row_bottom && $y < $row_top } {
    lappend tracks $y
  }
}
set half_pitch [expr { ([lindex $tracks 1] - [lindex $tracks 0]) / 2 }]

set bands {}
for { set first 0 } { $first + $reserved <= [llength $tracks] } { incr first $period } {
  set bottom [expr { [lindex $tracks $first] - $half_pitch }]
  set top [expr { [lindex $tracks [expr { $first + $reserved - 1 }]] + $half_pitch }]
  odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] $top
  lappend bands [list $bottom $top]
}

# No supply wire of the top may lie in a band.
foreach net { VDD VDD_SW VSS } {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] ne $m6 } {
        continue
      }
      foreach band $bands {
        lassign $band bottom top
        if { [$box yMin] < $top && [$box yMax] > $bottom } {
          error "$net wire at y [ord::dbu_to_microns [$box yMin]] um lies in a reserved M6 band"
        }
      }
    }
  }
}

puts "M6 reserve: [llength $bands] bands of $reserved tracks in every $period, [expr { [llength $bands] * $reserved }] tracks across the row."
