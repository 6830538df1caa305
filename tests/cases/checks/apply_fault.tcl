# =====================================================================
# apply_fault.tcl
# One fault recipe applied to a copy of a placed layout
# =====================================================================

read_db $::env(FAULT_BASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc sram { bank } {
  set inst [[ord::get_db_block] findInst "g_bank\[$bank\].u_bank.u_sram.u_macro"]
  if { $inst eq "NULL" } {
    error "no SRAM of bank $bank"
  }
  return $inst
}

source $::env(FAULT_SCRIPT)
write_db $::env(FAULT_OUTPUT)
