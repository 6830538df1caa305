# =====================================================================
# power_sources.tcl
# Sign-off feed points of the top's bumps
# =====================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join $::env(DESIGN_DIR) bumps.tcl]

set block [ord::get_db_block]
set half [expr { $::bump_pad / 2 }]
set layer M9

# ---------------------------------------------------------------------
# Feed points
# ---------------------------------------------------------------------

# Each bump feeds every strap of its own net that its pad covers, at the
# middle of the strap's overlap with the pad.
set points [dict create VDD {} VDD_SW {} VSS {}]
foreach site [bump_sites] {
  lassign $site x y net
  set pad_x0 [expr { $x - $half }]
  set pad_x1 [expr { $x + $half }]
  set pad_y0 [expr { $y - $half }]
  set pad_y1 [expr { $y + $half }]
  set found 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne $layer } {
        continue
      }
      set x0 [expr { max($pad_x0, [ord::dbu_to_microns [$box xMin]]) }]
      set x1 [expr { min($pad_x1, [ord::dbu_to_microns [$box xMax]]) }]
      set y0 [expr { max($pad_y0, [ord::dbu_to_microns [$box yMin]]) }]
      set y1 [expr { min($pad_y1, [ord::dbu_to_microns [$box yMax]]) }]
      if { $x0 < $x1 && $y0 < $y1 } {
        dict lappend points $net [format {["%s", %.3f, %.3f]} $layer \
          [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]
        incr found
      }
    }
  }
  if { $found == 0 } {
    error "bump at $x $y of $net covers no $layer strap of its net"
  }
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
