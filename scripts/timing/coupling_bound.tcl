# =====================================================================
# coupling_bound.tcl
# Static bound of coupling on a finished level's sign-off extraction
# =====================================================================

# The sign-off extraction holds coupling capacitances, which the timer
# grounds at a factor of 1. Grounded at twice their value, they bound the
# delay of a victim whose neighbours all switch against it (setup); at
# zero, that of one whose neighbours all switch with it (hold). This
# takes no timing windows into account, so it is pessimistic: every
# neighbour is taken to switch at the worst moment.

set corner $::env(BOUND_CORNER)
set factor $::env(BOUND_FACTOR)
set out    [open $::env(BOUND_OUT) w]

# Sign-off's mended copies of libraries are read where it has them.
set mended $::env(BOUND_SIGNOFF)/liberty
foreach library $::env([string toupper $corner]_LIB_FILES) {
  if { [file exists $mended$library] } {
    set library $mended$library
  }
  read_liberty $library
}
read_db $::env(BOUND_ODB)
read_spef -coupling_reduction_factor $factor $::env(BOUND_SPEF)

set ::clock_tree_built 1
read_sdc $::env(BOUND_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef -coupling_reduction_factor $factor $::env(BOUND_SPEF)

set side [expr { $corner eq "fast" ? "min" : "max" }]
set slack [sta::worst_slack_cmd $side]
if { $slack eq "" || abs($slack) > 1 } {
  error "no worst $side slack to read"
}
set ps [format %.1f [expr { $slack * 1e12 }]]
puts $out [join [list $corner $factor $side $ps] \t]
puts $out end
close $out
report_checks -path_delay $side -group_path_count 3 -format end
puts "coupling bound: $corner factor $factor $side $ps ps"
