# =====================================================================
# layout_image.tcl
# Picture of a placed or routed layout
# =====================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells and macros only: the supply grid and the M6 blockages would
# cover them. Cells too small for a pixel are not drawn at all.
save_image -width [expr { [info exists ::env(LAYOUT_IMAGE_WIDTH)] ? $::env(LAYOUT_IMAGE_WIDTH) : 400 }] \
  -display_option { Nets/Power false } \
  -display_option { Nets/Ground false } \
  -display_option { Misc/Instances/Blockages false } \
  -display_option { Blockages/Routing false } \
  $::env(LAYOUT_IMAGE)
