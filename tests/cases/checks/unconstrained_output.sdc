# =====================================================================
# unconstrained_output.sdc
# Functional constraints with gw_idle left without an output delay
# =====================================================================

source [file join [file dirname [info script]] ../../../constraints/bank_slice_func.sdc]

unset_output_delay -clock clk [get_ports gw_idle]
