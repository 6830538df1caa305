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

# ---------------------------------------------------------------------
# Order by the clock tree
# ---------------------------------------------------------------------

# What a net reaches through buffers and inverters: scan inputs and
# ports, each with the count of inverters on the way.
proc scan_reach { net { inverted 0 } } {
  set found {}
  foreach port [$net getBTerms] {
    if { [$port getIoType] eq "OUTPUT" } {
      lappend found [list port [$port getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [[$iterm getMTerm] getName] eq "SI" } {
      lappend found [list flop $inst $inverted]
    } elseif { [regexp {^(BUF|HB|INV)} $master] } {
      set output [$inst findITerm Y]
      if { [$output getNet] ne "NULL" } {
        lappend found {*}[scan_reach [$output getNet] [expr { $inverted + [string match INV* $master] }]]
      }
    }
  }
  return $found
}

# The flops of a chain, from its scan input on. The step from one flop
# to the next may pass buffers and pairs of inverters that repair put
# in.
proc scan_chain_flops { chain } {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while { 1 } {
    set hits [scan_reach $net]
    set next [lsearch -all -inline -index 0 $hits flop]
    set out [lsearch -all -inline -exact -index 1 $hits "scan_out\[$chain\]"]
    if { [llength $next] + [llength $out] != 1 } {
      error "scan chain $chain branches or breaks after [llength $flops] flops"
    }
    if { [lindex [concat $next $out] 0 2] % 2 } {
      error "scan chain $chain inverts after [llength $flops] flops"
    }
    if { [llength $out] } {
      return $flops
    }
    lappend flops [lindex $next 0 1]
    set net [[[lindex $next 0 1] findITerm QN] getNet]
  }
}

# Once the tree is built, each chain is stitched again between its
# first and last flop, which stay with the scan ports: the flops of one
# leaf net follow each other, and the leaf nets come in falling order of
# their clock arrival, so that a scan input is clocked no later than the
# flop that drives it. Stitched by location alone, a chain crossed
# leaves on most steps, and each step to a later leaf needed hold
# cells. Leaves whose arrivals lie within one bin (ps) count as equal
# and follow by distance.
proc restitch_scan_chains { chains { bin 3.0 } } {
  set block [ord::get_db_block]
  foreach chain $chains {
    set flops [scan_chain_flops $chain]
    foreach flop $flops {
      if { ![string match SDFH* [[$flop getMaster] getName]] } {
        error "scan chain $chain holds [$flop getName], which is no rising-edge scan flop"
      }
    }
    set first [lindex $flops 0]
    set last [lindex $flops end]

    # Leaf nets, with their mean arrival and centre
    array unset leaf
    foreach flop [lrange $flops 1 end-1] {
      set arrival [get_property [sta::db_to_sta_pin [$flop findITerm CLK]] arrival_max_rise]
      lappend leaf([[[$flop findITerm CLK] getNet] getName]) [list $flop $arrival]
    }
    set groups {}
    foreach name [array names leaf] {
      set sum 0.0
      set x 0
      set y 0
      foreach member $leaf($name) {
        set sum [expr { $sum + [lindex $member 1] }]
        lassign [[lindex $member 0] getLocation] fx fy
        incr x $fx
        incr y $fy
      }
      set count [llength $leaf($name)]
      lappend groups [list $name [expr { int(floor(-$sum / $count / $bin)) }] \
                        [expr { $x / $count }] [expr { $y / $count }]]
    }

    # Leaves from the latest bin to the earliest, nearest first
    lassign [$first getLocation] at_x at_y
    set order [list $first]
    foreach level [lsort -integer -unique [lmap group $groups { lindex $group 1 }]] {
      set left [lsearch -all -inline -index 1 $groups $level]
      while { [llength $left] } {
        set best [scan_nearest [lmap group $left { lrange $group 2 3 }] $at_x $at_y]
        set name [lindex $left $best 0]
        set left [lreplace $left $best $best]

        set members [lmap member $leaf($name) { lindex $member 0 }]
        while { [llength $members] } {
          set best [scan_nearest [lmap member $members { $member getLocation }] $at_x $at_y]
          set flop [lindex $members $best]
          set members [lreplace $members $best $best]
          lappend order $flop
          lassign [$flop getLocation] at_x at_y
        }
      }
    }
    lappend order $last

    # Each step becomes a direct wire, and a buffer or inverter that
    # then drives nothing is removed.
    set old_nets {}
    foreach flop [lrange $order 1 end] {
      set input [$flop findITerm SI]
      lappend old_nets [[$input getNet] getName]
      $input disconnect
    }
    for { set index 1 } { $index < [llength $order] } { incr index } {
      set previous [[[lindex $order $index-1] findITerm QN] getNet]
      [[lindex $order $index] findITerm SI] connect $previous
    }
    scan_remove_idle_cells $old_nets
    puts "Scan chain $chain stitched again by the tree: [llength $order] flops, [array size leaf] leaf nets."
  }
}

# Index of the point nearest to x y.
proc scan_nearest { points x y } {
  set best 0
  set best_distance -1
  set index 0
  foreach point $points {
    lassign $point px py
    set distance [expr { abs($px - $x) + abs($py - $y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Buffers and inverters that drive nothing once the chains moved, from
# the given nets back towards their drivers.
proc scan_remove_idle_cells { names } {
  set block [ord::get_db_block]
  set removed 0
  while { [llength $names] } {
    set net [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if { $net eq "NULL" || [llength [$net getBTerms]] } {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if { $loads || $driver eq "NULL" } {
      continue
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
      continue
    }
    lappend names [[[$inst findITerm A] getNet] getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  puts "Scan stitch: removed $removed buffers and inverters left without a load."
}
