# =====================================================================
# hold_repair.tcl
# Hold repair to the layout margin, misses only
# =====================================================================

# By default the repair also pads ends that already meet the margin,
# which in the slice took 323 buffers at the global route for 10 ends
# short of it, and left the top's port ends with 40 ps and more of
# spare hold at sign-off.
repair_timing -hold -hold_margin $::env(LAYOUT_HOLD_MARGIN) -hold_missed_only \
  -setup_margin $::env(LAYOUT_SETUP_MARGIN) -verbose
