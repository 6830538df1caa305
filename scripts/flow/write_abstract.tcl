# =====================================================================
# write_abstract.tcl
# LEF abstract of a hardened level
# =====================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

set lef_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef_file

# ---------------------------------------------------------------------
# Obstructions
# ---------------------------------------------------------------------

# The abstract blocks every layer that the block uses over the whole
# die, M6 included. The parent must see the bands that the block keeps
# free on M6 (its routing obstructions there) and the block's M6 supply
# pins, so the M6 obstruction is rebuilt as the strips between them.
# The other layers are blocked over the die itself, not beyond it.
set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

set open_spans {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] eq $m6 } {
    lappend open_spans [list [$box yMin] [$box yMax]]
  }
}
foreach port [$block getBTerms] {
  if { [$port getSigType] ni { POWER GROUND } } {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if { [$box getTechLayer] eq $m6 } {
        lappend open_spans [list [$box yMin] [$box yMax]]
      }
    }
  }
}

set m6_rects {}
set bottom [$die yMin]
foreach span [lsort -integer -index 0 $open_spans] {
  lassign $span from to
  if { $from > $bottom } {
    lappend m6_rects [format "     RECT  0 %.3f %.3f %.3f ;" \
      [ord::dbu_to_microns $bottom] $width [ord::dbu_to_microns $from]]
  }
  set bottom [expr { max($bottom, $to) }]
}
if { $bottom < [$die yMax] } {
  lappend m6_rects [format "     RECT  0 %.3f %.3f %.3f ;" [ord::dbu_to_microns $bottom] $width $height]
}

set channel [open $lef_file]
set text [read $channel]
close $channel
if { ![regexp {\n  OBS\n(.*?)\n  END\n} $text -> section] } {
  error "$lef_file has no obstruction section"
}
set lines {}
foreach layer [regexp -all -inline {LAYER \S+ ;} $section] {
  lappend lines "    $layer"
  if { $layer eq "LAYER M6 ;" } {
    lappend lines {*}$m6_rects
  } else {
    lappend lines [format "     RECT  0 0 %.3f %.3f ;" $width $height]
  }
}
set text [string map [list "\n  OBS\n$section\n  END\n" "\n  OBS\n[join $lines \n]\n  END\n"] $text]
set channel [open $lef_file w]
puts -nonewline $channel $text
close $channel
puts "Abstract: [llength $m6_rects] M6 obstructions between the open bands and supply pins."
