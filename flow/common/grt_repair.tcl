# =====================================================================
# grt_repair.tcl
# Repair on the global route's parasitics
# =====================================================================

# The flow's own repair at this stage is skipped (SKIP_INCREMENTAL_REPAIR),
# so that hold is repaired here alone, on routed estimates. On
# placement estimates hold repair took 2,189 buffers in the slice, and
# the global route then found 611 ends short of the margin all the same.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -setup

# Hold cells may be the delay cells HB1xp67 to HB4xp67, which give up
# to 2.6 times a BUFx2's delay at the fast corner for at most 1.4 times
# its area. Elsewhere they would serve as weak port and repair buffers,
# so they stay barred outside this step.
unset_dont_use [get_lib_cells HB*xp67_*]
source $::env(HOLD_REPAIR_TCL)
set_dont_use [get_lib_cells HB*xp67_*]

global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
