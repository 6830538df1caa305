# =====================================================================
# top_m6_band.tcl
# The tenth reserved M6 band of the top removed
# =====================================================================

set band 0
foreach obstruction [$block getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] eq "M6" && [incr band] == 10 } {
    odb::dbObstruction_destroy $obstruction
    break
  }
}
