# =====================================================================
# slice_rail.tcl
# Slice 0 supplied from VDD instead of VDD_SW
# =====================================================================

[[slice 0] findITerm VDD] connect [$block findNet VDD]
