# =====================================================================
# cts_repair.tcl
# Chains by the tree, constraints read again, setup repair
# =====================================================================

# Port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again
# before setup is repaired. The flow's own repair after the tree is
# skipped (SKIP_CTS_REPAIR_TIMING), because it would time the ports
# against the ideal clock.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Chains of this level's own flops
source $::env(FLOW_COMMON)/scan.tcl
set own_chains {}
foreach port [[ord::get_db_block] getBTerms] {
  if { [regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> chain]
       && [llength [lsearch -all -index 0 [scan_reach [$port getNet]] flop]] } {
    lappend own_chains $chain
  }
}
restitch_scan_chains [lsort -integer $own_chains]
estimate_parasitics -placement

# Hold is left to the global route's parasitics, in the next stage.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
