# =====================================================================
# scan_swap.tcl
# Scan flops in place of the top's flip-flops
# =====================================================================

source $::env(FLOW_COMMON)/scan.tcl
swap_scan_flops
