# =====================================================================
# crosstalk.tcl
# Crosstalk estimate of a routed level with the layout tool's timer
# =====================================================================

# The sign-off command times each level on its extraction without the
# delay that switching neighbours add. This script times the finished
# layout on the sign-off extraction of one corner three times: as given,
# with the layout tool's sign-off aim at neutral factors and no coupling
# (set_signoff_aim -coupling 1), and with its coupling model on
# (-coupling 2), which delays late edges and hastens early ones by each
# net's coupled share of wire and by the neighbours whose timing windows
# meet it. The difference between the last two is the estimate; the
# first two should agree, or the aim changed something besides coupling.
# It is an estimate by the layout tool's model, not a noise analysis.

set mode   $::env(XTALK_MODE)
set corner $::env(XTALK_CORNER)
set out    [open $::env(XTALK_OUT) w]

source [file join [file dirname [info script]] .. scripts timing signoff_session.tcl]
load_signoff_session $::env(XTALK_SIGNOFF) $corner $::env(XTALK_ODB) \
  $::env(XTALK_SPEF) $::env(XTALK_SDC)

# Setup is read at the slow corner and hold at the fast one, in ps.
set side [expr { $corner eq "fast" ? "min" : "max" }]

proc record { out label side } {
  with_output_to_variable paths { report_checks -path_delay $side -group_path_count 5 -format end }
  set worst [worst_slack_ps $side]
  puts $out [join [list $label $side $worst] \t]
  puts "crosstalk: $label $side $worst ps"
  puts $paths
}

record $out plain $side
set_signoff_aim -share 1 -early 1 -stacks 0 -ports 0 -pins 0 -coupling 1
record $out aim_quiet $side
set_signoff_aim -share 1 -early 1 -stacks 0 -ports 0 -pins 0 -coupling 2
record $out aim_coupled $side
report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded
puts $out end
close $out
puts "crosstalk: $mode $corner written"
