# =====================================================================
# power_sources.tcl
# Sign-off feed points of the top's bumps
# =====================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join $::env(DESIGN_DIR) bumps.tcl]

# ---------------------------------------------------------------------
# Feed points
# ---------------------------------------------------------------------

# Each bump feeds every M9 strap of its own net that its pad covers,
# along the whole overlap (bump_feed_points in the level's bumps.tcl).
set layer M9
set points [dict create VDD {} VDD_SW {} VSS {}]
foreach point [bump_feed_points] {
  lassign $point net x y
  dict lappend points $net [format {["%s", %.3f, %.3f]} $layer $x $y]
}

# ---------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------

set channel [open $::env(SOURCES_FILE) w]
puts $channel "# ====================================================================="
puts $channel "# [file tail $::env(SOURCES_FILE)]"
puts $channel "# Bump feed points, written by scripts/flow/power_sources.tcl"
puts $channel "# ====================================================================="
puts $channel ""
puts $channel "\[power\]"
dict for { net list } $points {
  puts $channel "sources.$net = \["
  puts $channel "  [join $list ",\n  "]"
  puts $channel "\]"
}
close $channel
puts "bump feed points: [dict size $points] nets, [llength [concat {*}[dict values $points]]] points"
