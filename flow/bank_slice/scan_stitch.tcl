# =====================================================================
# scan_stitch.tcl
# Four scan chains of the slice, by location
# =====================================================================

source $::env(FLOW_COMMON)/scan.tcl
stitch_scan_chains { clk 4 }
