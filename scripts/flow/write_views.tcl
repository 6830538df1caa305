# =====================================================================
# write_views.tcl
# Timing view of a hardened level at one corner
# =====================================================================

# One corner is loaded in each session. With several loaded, the fast
# view took the slow clock-to-output times.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
if { [llength $::env(CORNERS)] != 1 } {
  error "write the views of one corner at a time, not $::env(CORNERS)"
}

read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------

# A driving cell on a port is counted into every arc of the view, the
# clock port's into every clock-to-output time, and the parent times
# its own driver on top. The constraints are read with the driving
# cells dropped for that reason.
rename set_driving_cell set_driving_cell_in_layout
proc set_driving_cell { args } {}
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
rename set_driving_cell {}
rename set_driving_cell_in_layout set_driving_cell

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ---------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------

set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------

write_timing_model -corner $corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
