# =====================================================================
# keepout.tcl
# One flop moved into the halo of bank 0
# =====================================================================

set box [[sram 0] getBBox]
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] ne "NULL" } {
    $inst setLocation [expr { [$box xMax] + [ord::microns_to_dbu 0.54] }] [$box yMin]
    break
  }
}
