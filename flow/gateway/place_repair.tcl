# =====================================================================
# place_repair.tcl
# Setup repair of the placed top, clocks still ideal
# =====================================================================

# The placement's own repair buffers long nets for slew alone, which
# left the reset and sequencer command nets across the die as chains of
# small buffers (-170 ps). Setup is repaired here, ahead of the tree, so
# that placement can be judged on its timing. The stage reads the
# platform's wire values, so the level's are read again first.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement
check_placement -verbose
