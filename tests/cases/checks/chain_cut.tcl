# =====================================================================
# chain_cut.tcl
# One scan input inside a chain left open
# =====================================================================

foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if { $scan_input eq "NULL" || [$scan_input getNet] eq "NULL" } {
    continue
  }
  set driver [[$scan_input getNet] getFirstOutput]
  if { $driver ne "NULL" && [[$driver getInst] findITerm SI] ne "NULL" } {
    $scan_input disconnect
    break
  }
}
