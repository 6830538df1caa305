# =====================================================================
# slice_chain_open.tcl
# Scan input 1 of slice 2 left open
# =====================================================================

[[slice 2] findITerm {scan_in[1]}] disconnect
