# =====================================================================
# scan.tcl
# Scan flop swap and chain stitching on the database
# =====================================================================

# The net of a top-level port, made if the port has none yet.
proc scan_port_net { name } {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if { $port eq "NULL" } {
    error "the design has no port $name"
  }
  set net [$port getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# ---------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------

# Every plain flip-flop becomes the scan flop of the same size, edge and
# threshold. ASAP7 has scan twins only for the QN flops, so both store
# the complement and the function stays as synthesized. The scan flops
# have more pins, so each cell is made anew under its own name.
proc swap_scan_flops { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [scan_port_net scan_en]
  set test_mode [scan_port_net test_mode]

  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {^(DFFASRH|DFFHQx|DFFLQx|DHL|DLL)} $master] } {
      error "[$inst getName] ($master) has no scan twin"
    }
    if { ![regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> edge size flavour] } {
      continue
    }

    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni { POWER GROUND } } {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster SDF$edge$size$flavour] $name]
    foreach { pin net } $pins {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }

  # An inferred clock gate ties its test enable low. test_mode must
  # hold every gate open, or the chains behind it would not shift.
  set opened 0
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if { $net ne "NULL" && ![scan_tied $net] } {
      continue
    }
    if { $net ne "NULL" } {
      $enable disconnect
      scan_remove_tie $net
    }
    $enable connect $test_mode
    incr opened
  }

  puts "Scan swap: $swapped flip-flops, $opened clock gates opened by test_mode."
}

# Whether a tie cell drives the net.
proc scan_tied { net } {
  set driver [$net getFirstOutput]
  return [expr { $driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]] }]
}

# A net left to a tie cell alone is removed with the cell.
proc scan_remove_tie { net } {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 0 && [llength [$net getBTerms]] == 0 } {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# ---------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------

# The port whose clock reaches a clock pin, through clock gates,
# buffers and inverters.
proc scan_clock_port { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    set ports [$net getBTerms]
    if { [llength $ports] } {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set iterm [$inst findITerm CLK]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# chains: pairs of clock port and chain count, such as {clk 7 apb_clk 1}.
# Chains are numbered in that order onto scan_in[k] and scan_out[k],
# from first_chain on.
#
# The flops of one clock are cut into as many columns as it has chains,
# west to east. Each chain runs down the west half of its column and
# back up the east half, so that both ends lie near the north edge,
# where the scan ports are.
proc stitch_scan_chains { chains { first_chain 0 } { first_stage {*.stage_q\[0\]*} } } {
  set block [ord::get_db_block]

  foreach { clock count } $chains {
    set flops($clock) {}
  }
  foreach inst [$block getInsts] {
    if { ![string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    if { ![$inst isPlaced] } {
      error "scan flop [$inst getName] is not placed"
    }
    set clock [scan_clock_port [$inst findITerm CLK]]
    if { ![info exists flops($clock)] } {
      error "scan flop [$inst getName] is clocked from '$clock', which has no chains"
    }
    lassign [$inst getLocation] x y
    lappend flops($clock) [list $inst $x $y]
  }

  set chain $first_chain
  foreach { clock count } $chains {
    set members [lsort -integer -index 1 $flops($clock)]
    set total [llength $members]
    if { $total < $count } {
      error "clock $clock has $total scan flops for $count chains"
    }
    for { set column 0 } { $column < $count } { incr column } {
      set from [expr { $column * $total / $count }]
      set to [expr { ($column + 1) * $total / $count - 1 }]
      set cells [lrange $members $from $to]
      set half [expr { [llength $cells] / 2 }]
      set down [lsort -integer -decreasing -index 2 [lrange $cells 0 [expr { $half - 1 }]]]
      set up [lsort -integer -increasing -index 2 [lrange $cells $half end]]
      set order {}
      set falling {}
      foreach cell [concat $down $up] {
        set flop [lindex $cell 0]
        if { [string match SDFL* [[$flop getMaster] getName]] } {
          lappend falling $flop
        } else {
          lappend order $flop
        }
      }

      # Falling-edge flops go first, so that a chain changes edge once at
      # most and needs no lockup latch.
      set order [concat $falling $order]

      # A synchronizer's first stage may not drive the scan output.
      for { set turn 0 } { $turn < [llength $order] } { incr turn } {
        if { ![string match $first_stage [string map { \\ {} } [[lindex $order end] getName]]] } {
          break
        }
        set order [linsert [lrange $order 0 end-1] [llength $falling] [lindex $order end]]
      }

      scan_connect_chain $chain $order
      puts "Scan chain $chain on $clock: [llength $order] flops."
      incr chain
    }
  }
}

proc scan_connect_chain { chain order } {
  set block [ord::get_db_block]
  set net [scan_port_net "scan_in\[$chain\]"]
  set unread 0
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "scan_chain${chain}_[incr unread]"]
      $output connect $net
    }
  }

  # The scan output port leaves whatever the netlist tied it to.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  if { $old ne "NULL" } {
    $port disconnect
    scan_remove_tie $old
  }
  $port connect $net
}
