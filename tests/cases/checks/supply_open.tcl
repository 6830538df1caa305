# =====================================================================
# supply_open.tcl
# Bank 0 SRAM with its VDD pin off the supply net
# =====================================================================

[[sram 0] findITerm VDD] disconnect
