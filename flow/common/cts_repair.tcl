# =====================================================================
# cts_repair.tcl
# Constraints read again behind the tree, then repair
# =====================================================================

# Port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again
# before setup and hold are repaired. The flow's own repair after the
# tree is skipped (SKIP_CTS_REPAIR_TIMING), because it would time the
# ports against the ideal clock.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
