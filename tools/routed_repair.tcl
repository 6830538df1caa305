# =====================================================================
# routed_repair.tcl
# Timing repair of the routed layout on its extraction
# =====================================================================

# Hold repaired on estimated wires lost up to 7 ps once the layout was
# routed and extracted, and the sign-off timer reads a few ps less
# again, so the routed layout is repaired once more on its extraction,
# to the hold margin of the earlier stages. The flow drops their
# HOLD_SLACK_MARGIN before this step, so the level's config passes it
# as LAYOUT_HOLD_MARGIN. Hold is mended only where it misses that
# margin: by default the repair also pads ends that meet it, which on
# the top put 1,592 buffers on 113 ends.
repair_routed_timing \
  -setup_margin $::env(LAYOUT_SETUP_MARGIN) \
  -hold_margin  $::env(LAYOUT_HOLD_MARGIN) \
  -hold_args    [list -hold_missed_only] \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
