# =====================================================================
# chain_into_slice.tcl
# Chain 32 taken from the scan output of slice 0 in its middle
# =====================================================================

set flop [chain_end 32]
for { set step 0 } { $step < 100 } { incr step } {
  set driver [[[$flop findITerm SI] getNet] getFirstOutput]
  while { [[$driver getInst] findITerm SI] eq "NULL" } {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  set flop [$driver getInst]
}
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect [[[slice 0] findITerm {scan_out[0]}] getNet]
