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

source [file join [file dirname [info script]] signoff_session.tcl]
load_signoff_session $::env(BOUND_SIGNOFF) $corner $::env(BOUND_ODB) \
  $::env(BOUND_SPEF) $::env(BOUND_SDC) -coupling_reduction_factor $factor

set side [expr { $corner eq "fast" ? "min" : "max" }]
set ps [worst_slack_ps $side]
puts $out [join [list $corner $factor $side $ps] \t]
puts $out end
close $out
report_checks -path_delay $side -group_path_count 3 -format end
puts "coupling bound: $corner factor $factor $side $ps ps"
