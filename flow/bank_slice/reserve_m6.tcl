# =====================================================================
# reserve_m6.tcl
# Routing blockages that keep a third of M6 for the top
# =====================================================================

# The top's group wiring crosses every slice east to west on M6. Of
# each period of M6 tracks, the first ones are blocked here across the
# whole width, so that the slice never routes on them and the bands line
# up from slice to slice.

set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
set die [$block getDieArea]
set tracks [[$block findTrackGrid $m6] getGridY]
set half_pitch [expr { ([lindex $tracks 1] - [lindex $tracks 0]) / 2 }]
lassign $::env(M6_RESERVE) reserved period

set bands {}
for { set first 0 } { $first + $reserved <= [llength $tracks] } { incr first $period } {
  set bottom [expr { [lindex $tracks $first] - $half_pitch }]
  set top [expr { [lindex $tracks [expr { $first + $reserved - 1 }]] + $half_pitch }]
  odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] $top
  lappend bands [list $bottom $top]
}

# No supply strap may lie in a band.
foreach net { VDD VSS } {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] ne $m6 } {
        continue
      }
      foreach band $bands {
        lassign $band bottom top
        if { [$box yMin] < $top && [$box yMax] > $bottom } {
          error "$net strap at y [ord::dbu_to_microns [$box yMin]] um lies in a reserved M6 band"
        }
      }
    }
  }
}

puts "M6 reserve: [llength $bands] bands of $reserved tracks in every $period, [expr { [llength $bands] * $reserved }] of [llength $tracks] tracks."
