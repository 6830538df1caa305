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

proc slice { index } {
  set inst [[ord::get_db_block] findInst "u_slice_$index"]
  if { $inst eq "NULL" } {
    error "no slice $index"
  }
  return $inst
}

# The scan flop at the end of a chain of the top, past repeaters.
proc chain_end { chain } {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  while { 1 } {
    set inst [[$net getFirstOutput] getInst]
    if { [$inst findITerm SI] ne "NULL" } {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Two ports exchange their pin shapes.
proc swap_pins { first_name second_name } {
  set shapes {}
  foreach name [list $first_name $second_name] {
    set port [[ord::get_db_block] findBTerm $name]
    if { $port eq "NULL" } {
      error "no port $name"
    }
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    lappend shapes [list $port [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach shape $shapes other [lreverse $shapes] {
    set port [lindex $shape 0]
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin {*}[lrange $other 1 end]
    $pin setPlacementStatus PLACED
  }
}

source $::env(FAULT_SCRIPT)
write_db $::env(FAULT_OUTPUT)
