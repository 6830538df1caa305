# =====================================================================
# core_port_slice.tcl
# An address pin of core port 0 swapped with one of core port 2
# =====================================================================

swap_pins {core_addr[0]} {core_addr[20]}
