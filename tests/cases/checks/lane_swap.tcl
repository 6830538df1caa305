# =====================================================================
# lane_swap.tcl
# Bit 0 of lane 0 and lane 1 of the AXI write data swapped
# =====================================================================

swap_pins {s_axi_wdata[0]} {s_axi_wdata[64]}
