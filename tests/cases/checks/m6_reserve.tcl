# =====================================================================
# m6_reserve.tcl
# Every other M6 reserve band removed
# =====================================================================

set band 0
foreach obstruction [$block getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] eq "M6" && [incr band] % 2 == 0 } {
    odb::dbObstruction_destroy $obstruction
  }
}
