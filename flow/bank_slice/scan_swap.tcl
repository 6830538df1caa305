# =====================================================================
# scan_swap.tcl
# Scan flops in place of the slice's flip-flops
# =====================================================================

source $::env(FLOW_COMMON)/scan.tcl
swap_scan_flops
