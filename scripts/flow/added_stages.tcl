# =====================================================================
# added_stages.tcl
# Instance names of each stage database
# =====================================================================

# One line per instance and stage, so that each added cell can be
# placed at the first stage whose database holds it.
set out [open $::env(ADDED_OUT) w]
foreach database $::env(ADDED_STAGES) {
  set stage [file rootname [file tail $database]]
  if { ![file exists $database] } {
    puts $out [join [list missing $stage] \t]
    continue
  }
  read_db $database
  foreach inst [[ord::get_db_block] getInsts] {
    puts $out [join [list stage $stage [$inst getName]] \t]
  }
  ord::clear
}
puts $out end
close $out
