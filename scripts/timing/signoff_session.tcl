# =====================================================================
# signoff_session.tcl
# A finished level loaded for timing as sign-off reads it
# =====================================================================

# One corner's libraries, the layout and its extraction, and the
# constraints of one mode. Sign-off keeps its own copies of the libraries
# whose clock gate arcs it mends; where it has one, the copy is read, so
# that the clock arrivals and the budgets' reference register are the
# ones sign-off found. The tree is built, so the budgets count from the
# register at the mean clock arrival of this corner. The extraction is
# read again behind the constraints, since the loads they set do not
# reach nets that the reference search has already reduced. Further
# arguments go to each read_spef.
proc load_signoff_session { signoff corner odb spef sdc args } {
  set mended $signoff/liberty
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    if { [file exists $mended$library] } {
      set library $mended$library
    }
    read_liberty $library
  }
  read_db $odb
  read_spef {*}$args $spef

  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  read_spef {*}$args $spef
}

# The timer's worst slack of one side (max or min), in ps. A session
# without one stops, since a check that reads nothing must not pass.
proc worst_slack_ps { side } {
  set slack [sta::worst_slack_cmd $side]
  if { $slack eq "" || abs($slack) > 1 } {
    error "no worst $side slack to read"
  }
  format %.1f [expr { $slack * 1e12 }]
}
