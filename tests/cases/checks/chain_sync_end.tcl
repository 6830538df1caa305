# =====================================================================
# chain_sync_end.tcl
# The last flop of chain 0 named as a synchronizer first stage
# =====================================================================

set net [[$block findBTerm {scan_out[0]}] getNet]
while { 1 } {
  set inst [[$net getFirstOutput] getInst]
  if { [$inst findITerm SI] ne "NULL" } {
    break
  }
  set net [[$inst findITerm A] getNet]
}
$inst rename {u_fault_sync.stage_q\[0\]$_DFF_P_}
