# =====================================================================
# top_chain_cut.tcl
# One scan input inside chain 36 left open
# =====================================================================

set flop [chain_end 36]
set driver [[[$flop findITerm SI] getNet] getFirstOutput]
while { [[$driver getInst] findITerm SI] eq "NULL" } {
  set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
}
[[$driver getInst] findITerm SI] disconnect
