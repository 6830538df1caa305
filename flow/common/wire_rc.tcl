# =====================================================================
# wire_rc.tcl
# Layer and wire values for estimated parasitics
# =====================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, a mix of the lower
# layers. Clock nets are routed on M5 and above, at 19 ohm/um, so the
# tree is sized and timed with M5 instead.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the supply
# analysis of a grid that uses them. These are the extraction rules'
# values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
