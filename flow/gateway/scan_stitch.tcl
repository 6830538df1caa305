# =====================================================================
# scan_stitch.tcl
# The top's own eight scan chains, by location
# =====================================================================

# Chains 0 to 31 are the slices' own and pass through the clamps, so the
# top's chains take scan_in[32] to scan_in[39].
source $::env(FLOW_COMMON)/scan.tcl
stitch_scan_chains { clk 7 apb_clk 1 } 32
