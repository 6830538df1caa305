# =====================================================================
# top_chain_sync_end.tcl
# The last flop of chain 32 named as a synchronizer first stage
# =====================================================================

[chain_end 32] rename {u_fault_sync.stage_q\[0\]$_DFF_P_}
