# =====================================================================
# floorplan.tcl
# Floorplan and scan targets of the placed bank slice
# =====================================================================

source [file join [file dirname [info script]] layout.tcl]

set block [load_layout [required_env CHECK_LAYOUT]]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

# ---------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------

# The slice is sized for 60% of its core at synthesis. Placement adds
# taps and repair buffers, and 70% is the most that still routes clean
# on M2 to M6; the outline's 52% is held at the top.
set max_utilization    0.70
set macro_master       fakeram_256x64
set macro_count        4
set reserve_layer      M6
set reserve_share      0.333
set reserve_tolerance  0.02
set chain_count        4
set first_stage_names  {*stage_q\[0\]*}
set routing_layers     { MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M6 }

# Orientation of each macro slot, by stack and height. The lower macro
# of each stack faces the centre with its pins (MY west, R0 east), and
# the upper one is also mirrored in y (R180 west, MX east).
set macro_slots {
  west lower MY
  west upper R180
  east lower R0
  east upper MX
}

# Ports by edge, as glob patterns on the port name.
set north_ports { gw_* bist_* clk rst_n scan_* test_mode }
set south_ports { core_* }

# ---------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------

set settings [read_settings [required_env CHECK_CONFIG]]

# ---------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------

# Cells, taps and macros over the core. PLACE_DENSITY must leave room
# for the cells over the rows that the macros and their halos leave.
check utilization {
  set cell_area 0
  set macro_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } elseif { [string match CORE* [$master getType]] } {
      set cell_area [expr { $cell_area + $area }]
    }
  }
  set core_area [expr { double([$core dx]) * [$core dy] }]
  set row_area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr { $row_area + double([$box dx]) * [$box dy] }]
  }
  if { $core_area <= 0 || $row_area <= 0 } {
    error "the design has no core rows"
  }
  set utilization [expr { ($cell_area + $macro_area) / $core_area }]
  set row_share [expr { $cell_area / $row_area }]
  set density [setting PLACE_DENSITY]
  if { ![string is double -strict $density] } {
    error "PLACE_DENSITY is not a number: $density"
  }
  set faults {}
  if { $utilization > $max_utilization } {
    lappend faults [format "utilization %.1f%% is over %.0f%% of the core" \
      [expr { 100 * $utilization }] [expr { 100 * $max_utilization }]]
  }
  if { $density < $row_share || $density > 1.0 } {
    lappend faults [format "PLACE_DENSITY %s does not fit the cells' share %.3f of the rows" $density $row_share]
  }
  list [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2, core %.0f um2); cells fill %.3f of the rows, PLACE_DENSITY %s" \
      [expr { 100 * $utilization }] [expr { $cell_area * 1e-6 }] [expr { $macro_area * 1e-6 }] \
      [expr { $core_area * 1e-6 }] $row_share $density] \
    [expr { [llength $faults] == 0 }] $faults
}

# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

# No standard cell lies inside a macro's halo, which is the keep-out
# that the flow cuts from the rows.
check keepouts {
  set halo_x [ord::microns_to_dbu [setting MACRO_ROWS_HALO_X]]
  set halo_y [ord::microns_to_dbu [setting MACRO_ROWS_HALO_Y]]
  if { [llength $macros] == 0 } {
    error "the design has no macro"
  }
  set faults {}
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr { [$box xMin] - $halo_x }]
    set y0 [expr { [$box yMin] - $halo_y }]
    set x1 [expr { [$box xMax] + $halo_x }]
    set y1 [expr { [$box yMax] + $halo_y }]
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
        continue
      }
      set cell [$inst getBBox]
      if { [$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0 } {
        lappend faults "[name_of $inst] lies in the halo of [name_of $macro]"
      }
    }
  }
  list "[llength $macros] macros, halo [setting MACRO_ROWS_HALO_X] x [setting MACRO_ROWS_HALO_Y] um, [llength $faults] cells inside" \
    [expr { [llength $faults] == 0 }] $faults
}

# Four SRAMs at mid-height in two stacks against the west and east core
# edges, with their signal pins facing the centre.
check macros {
  set faults {}
  set middle_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
  set middle_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
  set site [[lindex [$block getRows] 0] getSite]
  set slack_x [$site getWidth]
  set slack_y [ord::microns_to_dbu 1.0]

  set srams {}
  foreach macro $macros {
    if { [[$macro getMaster] getName] eq $macro_master } {
      lappend srams $macro
    }
  }
  if { [llength $srams] != $macro_count || [llength $macros] != $macro_count } {
    lappend faults "[llength $srams] of [llength $macros] macros are $macro_master, not $macro_count"
  }

  set stacks {}
  foreach macro $srams {
    set box [$macro getBBox]
    set stack [expr { [$box xCenter] < $middle_x ? "west" : "east" }]
    dict lappend stacks $stack $macro
  }

  set placed {}
  foreach stack { west east } {
    if { ![dict exists $stacks $stack] } {
      lappend faults "the $stack stack is empty"
      continue
    }
    set members [lsort -command { apply { { a b } {
      expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] }
    } } } [dict get $stacks $stack]]
    if { [llength $members] != 2 } {
      lappend faults "the $stack stack holds [llength $members] macros, not 2"
      continue
    }
    lassign $members lower upper
    set lower_box [$lower getBBox]
    set upper_box [$upper getBBox]

    # Against the edge
    foreach macro $members {
      set box [$macro getBBox]
      set gap [expr { $stack eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax] }]
      if { abs($gap) > $slack_x } {
        lappend faults [format "%s stands %.3f um off the %s core edge" [name_of $macro] [microns $gap] $stack]
      }
    }

    # One stack at mid-height
    set gap [expr { [$upper_box yMin] - [$lower_box yMax] }]
    if { $gap < 0 || $gap > $slack_y } {
      lappend faults [format "the %s stack has a gap of %.3f um between its macros" $stack [microns $gap]]
    }
    set centre [expr { ([$lower_box yMin] + [$upper_box yMax]) / 2 }]
    if { abs($centre - $middle_y) > $slack_y } {
      lappend faults [format "the %s stack is centred at y %.3f um, not at mid-height %.3f um" \
        $stack [microns $centre] [microns $middle_y]]
    }

    # Orientation and pin side
    foreach macro $members height { lower upper } {
      set expected {}
      foreach { slot_stack slot_height orientation } $macro_slots {
        if { $slot_stack eq $stack && $slot_height eq $height } {
          set expected $orientation
        }
      }
      if { [$macro getOrient] ne $expected } {
        lappend faults "[name_of $macro] ($stack $height) is [$macro getOrient], not $expected"
      }
      set pin_x 0
      set pins 0
      foreach iterm [$macro getITerms] {
        if { [[$iterm getMTerm] getSigType] ni { POWER GROUND } } {
          set pin_x [expr { $pin_x + [[$iterm getBBox] xCenter] }]
          incr pins
        }
      }
      if { $pins == 0 } {
        error "[name_of $macro] has no signal pins"
      }
      set facing [expr { $pin_x / $pins > [[$macro getBBox] xCenter] ? "east" : "west" }]
      set centre_side [expr { $stack eq "west" ? "east" : "west" }]
      if { $facing ne $centre_side } {
        lappend faults "[name_of $macro] has its pins on its $facing side, away from the centre"
      }
      lappend placed "[name_of $macro] $stack $height [$macro getOrient]"
    }
  }
  list "[llength $srams] $macro_master: [join [lmap entry $placed { lrange $entry 1 end }] {, }]" \
    [expr { [llength $faults] == 0 }] $faults
}

# ---------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------

# Gateway, BIST, clock, reset and test pins on the north edge, core
# ports on the south edge. A port that neither list names fails.
check pin_sides {
  set faults {}
  set counts {}
  foreach port [$block getBTerms] {
    if { [$port getSigType] in { POWER GROUND } } {
      continue
    }
    set name [$port getName]
    set edge [port_edge $port]
    dict incr counts $edge
    if { [matches_any $name $north_ports] } {
      set expected north
    } elseif { [matches_any $name $south_ports] } {
      set expected south
    } else {
      lappend faults "$name has no edge in the floorplan"
      continue
    }
    if { $edge ne $expected } {
      lappend faults "$name is on the $edge edge, not $expected"
    }
  }
  list "by edge: [join [lmap { edge count } $counts { string cat $edge " " $count }] {, }]" \
    [expr { [llength $faults] == 0 }] $faults
}

# Each core bus is two ports wide, port 0 in its lower half. All pins
# of port 0 lie west of those of port 1, and the bits of each port run
# from west to east in index order.
check pin_order {
  set faults {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    if { [$port getSigType] ni { POWER GROUND } && [matches_any $name $south_ports] } {
      if { ![regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit] } {
        lappend faults "$name is not a bit of a bus"
        continue
      }
      dict set buses $bus $bit [port_x $port]
    }
  }
  if { ![info exists buses] } {
    error "the design has no core ports"
  }

  set port_x_range { 0 {} 1 {} }
  foreach bus [lsort [dict keys $buses]] {
    set bits [dict get $buses $bus]
    set width [dict size $bits]
    if { $width % 2 != 0 } {
      lappend faults "$bus has $width bits, not two ports' worth"
      continue
    }
    set half [expr { $width / 2 }]
    for { set core_port 0 } { $core_port < 2 } { incr core_port } {
      set previous {}
      for { set bit [expr { $core_port * $half }] } { $bit < ($core_port + 1) * $half } { incr bit } {
        if { ![dict exists $bits $bit] } {
          lappend faults "$bus\[$bit\] is missing"
          continue
        }
        set x [dict get $bits $bit]
        dict lappend port_x_range $core_port $x
        if { $previous ne "" && $x <= $previous } {
          lappend faults "$bus\[$bit\] is not east of $bus\[[expr { $bit - 1 }]\]"
        }
        set previous $x
      }
    }
  }
  set west_x [lsort -integer [dict get $port_x_range 0]]
  set east_x [lsort -integer [dict get $port_x_range 1]]
  if { [llength $west_x] == 0 || [llength $east_x] == 0 } {
    error "a core port has no pins"
  }
  if { [lindex $west_x end] >= [lindex $east_x 0] } {
    lappend faults "core port 0 reaches x [microns [lindex $west_x end]] um, east of port 1 from x [microns [lindex $east_x 0]] um"
  }
  list [format "%d buses; port 0 at x %.2f to %.2f um, port 1 at x %.2f to %.2f um" [dict size $buses] \
      [microns [lindex $west_x 0]] [microns [lindex $west_x end]] \
      [microns [lindex $east_x 0]] [microns [lindex $east_x end]]] \
    [expr { [llength $faults] == 0 }] $faults
}

# ---------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------

# Chains are read backwards from each scan flop's scan input, through
# buffers and inverters, to the output of the flop before it or to a
# scan_in port.
check scan_chains {
  set faults {}
  set flops {}
  foreach inst [$block getInsts] {
    if { [$inst findITerm SI] ne "NULL" } {
      lappend flops $inst
      set source [scan_source [[$inst findITerm SI] getNet]]
      set before($inst) $source
    }
  }
  if { [llength $flops] == 0 } {
    error "the design has no scan flops"
  }

  set lengths {}
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if { $port eq "NULL" } {
      error "the design has no port scan_out\[$chain\]"
    }
    set source [scan_source [$port getNet]]
    lassign $source kind last
    if { $kind ne "flop" } {
      lappend faults "scan_out\[$chain\] is not driven by a scan flop: [source_text $source]"
      continue
    }
    if { [string match $first_stage_names [name_of $last]] } {
      lappend faults "chain $chain ends on the synchronizer first stage [name_of $last]"
    }
    set length 0
    set flop $last
    while { 1 } {
      if { [info exists chain_of($flop)] } {
        lappend faults "[name_of $flop] is on chain $chain and chain $chain_of($flop)"
        break
      }
      set chain_of($flop) $chain
      incr length
      lassign $before($flop) kind source
      if { $kind eq "flop" } {
        set flop $source
      } elseif { $kind eq "port" } {
        if { $source ne "scan_in\[$chain\]" } {
          lappend faults "chain $chain starts at $source, not scan_in\[$chain\]"
        }
        break
      } else {
        lappend faults "chain $chain is cut at the scan input of [name_of $flop]: [source_text $before($flop)]"
        break
      }
    }
    lappend lengths $length
  }

  set loose 0
  foreach flop $flops {
    if { ![info exists chain_of($flop)] } {
      incr loose
      if { $loose <= 5 } {
        lappend faults "[name_of $flop] is on no chain"
      }
    }
  }
  if { $loose > 5 } {
    lappend faults "[expr { $loose - 5 }] more scan flops are on no chain"
  }
  list "[llength $flops] scan flops, chains of [join $lengths {, }], $loose on no chain" \
    [expr { [llength $faults] == 0 }] $faults
}

# ---------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------

check layers {
  set faults {}
  set figure {}
  foreach { name expected } $routing_layers {
    set value [setting $name]
    lappend figure "$name $value"
    if { $value ne $expected } {
      lappend faults "$name is $value, not $expected"
    }
  }
  list [join $figure {, }] [expr { [llength $faults] == 0 }] $faults
}

# Routing blockages across the whole die keep about a third of the M6
# tracks free for the top, spread over the height of the slice.
check m6_reserve {
  set layer [$tech findLayer $reserve_layer]
  if { $layer eq "NULL" } {
    error "no layer $reserve_layer"
  }
  set grid [$block findTrackGrid $layer]
  if { $grid eq "NULL" } {
    error "$reserve_layer has no tracks"
  }
  set tracks [$grid getGridY]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] eq $layer && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] } {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }

  # Blocked tracks in each quarter of the height
  set quarter [expr { [$die dy] / 4.0 }]
  set blocked { 0 0 1 0 2 0 3 0 }
  set total { 0 0 1 0 2 0 3 0 }
  foreach track $tracks {
    set part [expr { min(3, int(($track - [$die yMin]) / $quarter)) }]
    dict incr total $part
    foreach band $bands {
      lassign $band bottom top
      if { $track > $bottom && $track < $top } {
        dict incr blocked $part
        break
      }
    }
  }
  set faults {}
  set all_blocked [tcl::mathop::+ {*}[dict values $blocked]]
  set share [expr { double($all_blocked) / [llength $tracks] }]
  if { abs($share - $reserve_share) > $reserve_tolerance } {
    lappend faults [format "%.3f of the %s tracks are blocked, not %.3f" $share $reserve_layer $reserve_share]
  }
  set shares {}
  foreach part { 0 1 2 3 } {
    set part_share [expr { double([dict get $blocked $part]) / max(1, [dict get $total $part]) }]
    lappend shares [format %.2f $part_share]
    if { abs($part_share - $reserve_share) > 2 * $reserve_tolerance } {
      lappend faults [format "quarter %d of the height has %.3f of its tracks blocked" $part $part_share]
    }
  }
  list [format "%d of %d %s tracks blocked (%.3f) by %d bands; by quarter from the south %s" \
      $all_blocked [llength $tracks] $reserve_layer $share [llength $bands] [join $shares {, }]] \
    [expr { [llength $faults] == 0 }] $faults
}

finish floorplan
