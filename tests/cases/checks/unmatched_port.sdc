# =====================================================================
# unmatched_port.sdc
# Functional constraints with a port that the slice lacks
# =====================================================================

source [file join [file dirname [info script]] ../../../constraints/bank_slice_func.sdc]

set_false_path -from [get_ports gw_fence_req]
