# =====================================================================
# floorplan_top.tcl
# Floorplan and scan targets of the placed gateway top
# =====================================================================

source [file join [file dirname [info script]] layout.tcl]

set block [load_layout [required_env CHECK_LAYOUT]]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

# ---------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------

set slice_master       bank_slice
set slice_count        8
set max_channel        12.0
set aspect_ratio       2.5
set aspect_tolerance   0.1

# The outline is sized for 52% from the routed slices and the top's
# synthesis. Placement adds the top's buffers and taps, and a slice that
# is routed again changes its content, so the figure may move by up to
# two points before the outline must be sized anew.
set utilization        0.52
set utilization_margin 0.02

set routing_layers     { MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 }
set reserve_layer      M6
set reserve_share      0.333
set reserve_tolerance  0.02

# clk and rst_n lie within this many um of the middle of the north edge.
set centre_tolerance   5.0

# Manhattan distances in um from each slice's control registers and
# clock gate to the slice's clock pin, and from its isolation registers
# to every clamp that they open. The clamps of one side span the slice's
# 50 um width, so 40 um holds a register over the middle of its slice
# and fails one that sits over a neighbour.
set clock_pin_distance 10.0
set clamp_distance     40.0

set slice_chains       4
set top_chains         { clk 7 apb_clk 1 }
set first_top_chain    32
set first_stage_names  {*stage_q\[0\]*}

# Ports by edge, as glob patterns on the port name.
set port_edges {
  north { s_axi_* rsp_* clk rst_n }
  south { core_* }
  west  { apb_* fence_* pwr_* }
  east  { scan_* test_mode }
}

# Per-lane width of each bus whose lane s belongs to slice s, and the
# per-port width of each core bus, whose ports 2 s and 2 s + 1 belong
# to slice s.
set lane_buses { s_axi_wdata 64 s_axi_wstrb 8 s_axi_rdata 64 rsp_data 64 rsp_strb 8 }
set core_buses { core_valid 1 core_ready 1 core_we 1 core_addr 10 core_be 8
                 core_wdata 64 core_rsp_valid 1 core_rdata 64 }

# Registers of each slice's north controls, beside its clock gate.
set north_controls { isolate_q hold_reset_q clock_enable_q }

set settings [read_settings [required_env CHECK_CONFIG]]

# ---------------------------------------------------------------------
# Slices
# ---------------------------------------------------------------------

# Slices by index. Every later check uses them, so a missing slice
# stops the script.
for { set index 0 } { $index < $slice_count } { incr index } {
  set inst [$block findInst "u_slice_$index"]
  if { $inst eq "NULL" || [[$inst getMaster] getName] ne $slice_master } {
    error "the top has no $slice_master u_slice_$index"
  }
  set slices($index) $inst
}

# Column of each slice along the long edges: its own width and half of
# each channel beside it, or the margin to the die edge.
for { set index 0 } { $index < $slice_count } { incr index } {
  set box [$slices($index) getBBox]
  if { $index == 0 } {
    set west [$die xMin]
  } else {
    set west [expr { ([$box xMin] + [[$slices([expr { $index - 1 }]) getBBox] xMax]) / 2 }]
  }
  if { $index == $slice_count - 1 } {
    set east [$die xMax]
  } else {
    set east [expr { ([$box xMax] + [[$slices([expr { $index + 1 }]) getBBox] xMin]) / 2 }]
  }
  set column($index) [list $west $east]
}

# One row in slice order from west to east, unrotated, with channels of
# at most max_channel.
check slices {
  set faults {}
  set channels {}
  set first_box [$slices(0) getBBox]
  for { set index 0 } { $index < $slice_count } { incr index } {
    set inst $slices($index)
    set box [$inst getBBox]
    if { ![$inst isPlaced] } {
      lappend faults "u_slice_$index is not placed"
    }
    if { [$inst getOrient] ne "R0" } {
      lappend faults "u_slice_$index is [$inst getOrient], not R0"
    }
    if { [$box yMin] != [$first_box yMin] } {
      lappend faults [format "u_slice_%d stands at y %.3f um, off the row at %.3f um" \
        $index [microns [$box yMin]] [microns [$first_box yMin]]]
    }
    if { [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
         || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] } {
      lappend faults "u_slice_$index lies outside the core"
    }
    if { $index == 0 } {
      continue
    }
    set channel [expr { [$box xMin] - [[$slices([expr { $index - 1 }]) getBBox] xMax] }]
    lappend channels [format %.3f [microns $channel]]
    if { $channel < 0 } {
      lappend faults "u_slice_$index is not east of u_slice_[expr { $index - 1 }]"
    } elseif { [microns $channel] > $max_channel } {
      lappend faults [format "the channel between u_slice_%d and u_slice_%d is %.3f um, over %.1f um" \
        [expr { $index - 1 }] $index [microns $channel] $max_channel]
    }
  }
  list [format "%d slices in one row at y %.3f um, channels %s um" $slice_count \
      [microns [$first_box yMin]] [join $channels {, }]] \
    [expr { [llength $faults] == 0 }] $faults
}

# ---------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------

check outline {
  set ratio [expr { double([$die dx]) / [$die dy] }]
  set faults {}
  if { abs($ratio - $aspect_ratio) > $aspect_tolerance } {
    lappend faults [format "the outline is %.2f:1, not %.1f:1 within %.1f" $ratio $aspect_ratio $aspect_tolerance]
  }
  list [format "%.3f x %.3f um, %.3f:1" [microns [$die dx]] [microns [$die dy]] $ratio] \
    [expr { [llength $faults] == 0 }] $faults
}

# The top's own cells and taps, and each slice's cells, taps and SRAMs
# as its own layout counts them, over the core. Fill and decap cells are
# not content.
proc read_content { file } {
  if { ![file isfile $file] } {
    error "no slice content figures at $file"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  if { ![regexp -line {^cells ([0-9.]+)$} $text -> cells] || ![regexp -line {^macros ([0-9.]+)$} $text -> macros] } {
    error "$file holds no cell and macro areas"
  }
  return [expr { $cells + $macros }]
}

check utilization {
  set slice_content [read_content [required_env CHECK_SLICE_CONTENT]]
  set top_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] eq "CORE_SPACER" } {
      continue
    }
    set top_area [expr { $top_area + double([$master getWidth]) * [$master getHeight] * 1e-6 }]
  }
  set core_area [expr { double([$core dx]) * [$core dy] * 1e-6 }]
  set content [expr { $top_area + $slice_count * $slice_content }]
  set share [expr { $content / $core_area }]
  set faults {}
  if { abs($share - $utilization) > $utilization_margin } {
    lappend faults [format "utilization %.1f%% is not %.0f%% within %.0f points" \
      [expr { 100 * $share }] [expr { 100 * $utilization }] [expr { 100 * $utilization_margin }]]
  }
  list [format "%.1f%% of the core (top %.0f um2, %d slices of %.0f um2, core %.0f um2)" \
      [expr { 100 * $share }] $top_area $slice_count $slice_content $core_area] \
    [expr { [llength $faults] == 0 }] $faults
}

# ---------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------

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
    set expected ""
    foreach { side patterns } $port_edges {
      if { [matches_any $name $patterns] } {
        set expected $side
        break
      }
    }
    if { $expected eq "" } {
      lappend faults "$name has no edge in the floorplan"
    } elseif { $edge ne $expected } {
      lappend faults "$name is on the $edge edge, not $expected"
    }
  }
  list "by edge: [join [lmap { edge count } $counts { string cat $edge " " $count }] {, }]" \
    [expr { [llength $faults] == 0 }] $faults
}

proc bus_bit { name } {
  set port [[ord::get_db_block] findBTerm $name]
  if { $port eq "NULL" } {
    error "the top has no port $name"
  }
  if { [llength [$port getBPins]] == 0 } {
    error "$name has no pin"
  }
  return $port
}

proc in_column { x index } {
  lassign $::column($index) west east
  return [expr { $x >= $west && $x <= $east }]
}

# Lane s of every wide bus above slice s, inside the slice's column.
check lane_pins {
  set faults {}
  set pins 0
  for { set lane 0 } { $lane < $slice_count } { incr lane } {
    foreach { bus width } $lane_buses {
      for { set bit [expr { $lane * $width }] } { $bit < ($lane + 1) * $width } { incr bit } {
        set port [bus_bit "$bus\[$bit\]"]
        incr pins
        if { ![in_column [port_x $port] $lane] } {
          lappend faults [format "%s\[%d\] of lane %d is at x %.3f um, not above u_slice_%d" \
            $bus $bit $lane [microns [port_x $port]] $lane]
        }
      }
    }
  }
  list "$pins lane pins of [llength [dict keys $lane_buses]] buses checked" \
    [expr { [llength $faults] == 0 }] $faults
}

# Core ports 2 s and 2 s + 1 below slice s, the even port to the west.
check core_pins {
  set faults {}
  set pins 0
  for { set core_port 0 } { $core_port < 2 * $slice_count } { incr core_port } {
    set slice [expr { $core_port / 2 }]
    set xs {}
    foreach { bus width } $core_buses {
      for { set bit [expr { $core_port * $width }] } { $bit < ($core_port + 1) * $width } { incr bit } {
        set port [bus_bit "$bus\[$bit\]"]
        set x [port_x $port]
        lappend xs $x
        incr pins
        if { ![in_column $x $slice] } {
          lappend faults [format "%s\[%d\] of core port %d is at x %.3f um, not below u_slice_%d" \
            $bus $bit $core_port [microns $x] $slice]
        }
      }
    }
    set xs [lsort -integer $xs]
    set port_span($core_port) [list [lindex $xs 0] [lindex $xs end]]
    if { $core_port % 2 == 1 && [lindex $port_span([expr { $core_port - 1 }]) 1] >= [lindex $xs 0] } {
      lappend faults [format "core port %d reaches x %.3f um, east of core port %d from x %.3f um" \
        [expr { $core_port - 1 }] [microns [lindex $port_span([expr { $core_port - 1 }]) 1]] \
        $core_port [microns [lindex $xs 0]]]
    }
  }
  list [format "%d pins of %d core ports; port 0 from x %.2f um, port %d to x %.2f um" $pins \
      [expr { 2 * $slice_count }] [microns [lindex $port_span(0) 0]] \
      [expr { 2 * $slice_count - 1 }] [microns [lindex $port_span([expr { 2 * $slice_count - 1 }]) 1]]] \
    [expr { [llength $faults] == 0 }] $faults
}

# The clock and the reset enter at the middle of the north edge.
check clock_pins {
  set faults {}
  set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
  set figure {}
  foreach name { clk rst_n } {
    set port [bus_bit $name]
    set offset [microns [expr { [port_x $port] - $middle }]]
    lappend figure [format "%s %+.3f um" $name $offset]
    if { [port_edge $port] ne "north" } {
      lappend faults "$name is on the [port_edge $port] edge, not north"
    }
    if { abs($offset) > $centre_tolerance } {
      lappend faults [format "%s is %.3f um from the middle of the north edge, over %.1f um" \
        $name [expr { abs($offset) }] $centre_tolerance]
    }
  }
  list "from the middle of the north edge: [join $figure {, }]" \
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

# Every M6 track that a slice keeps free, where its abstract has neither
# an obstruction nor a pin, must be blocked in the top from the west to
# the east edge, and hold no supply wire or pin of the top. Together
# these tracks are a third of the M6 tracks over the slice row.
proc covered { low high spans } {
  foreach span $spans {
    if { [lindex $span 0] <= $low && [lindex $span 1] >= $high } {
      return 1
    }
  }
  return 0
}

check m6_reserve {
  set layer [$tech findLayer $reserve_layer]
  if { $layer eq "NULL" } {
    error "no layer $reserve_layer"
  }
  set grid [$block findTrackGrid $layer]
  if { $grid eq "NULL" } {
    error "$reserve_layer has no tracks"
  }
  set half_width [expr { [$layer getWidth] / 2 }]

  # Bands that the top blocks across the whole die
  set top_bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] eq $layer && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] } {
      lappend top_bands [list [$box yMin] [$box yMax]]
    }
  }

  # What the slice's abstract covers on the layer, in its own y
  set master [[ord::get_db] findMaster $slice_master]
  set used {}
  foreach box [$master getObstructions] {
    if { [$box getTechLayer] eq $layer } {
      lappend used [list [$box yMin] [$box yMax]]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] eq $layer } {
          lappend used [list [$box yMin] [$box yMax]]
        }
      }
    }
  }

  set row_box [$slices(0) getBBox]
  set row_tracks 0
  set free_tracks {}
  set faults {}
  foreach y [$grid getGridY] {
    if { $y < [$row_box yMin] || $y > [$row_box yMax] } {
      continue
    }
    incr row_tracks
    set low [expr { $y - $half_width }]
    set high [expr { $y + $half_width }]
    set slice_low [expr { $low - [$row_box yMin] }]
    set slice_high [expr { $high - [$row_box yMin] }]
    set touched 0
    foreach span $used {
      if { [lindex $span 0] < $slice_high && [lindex $span 1] > $slice_low } {
        set touched 1
        break
      }
    }
    if { $touched } {
      continue
    }
    lappend free_tracks $y
    if { ![covered $low $high $top_bands] } {
      lappend faults [format "%s track at y %.3f um, free in the slices, is not blocked in the top" \
        $reserve_layer [microns $y]]
    }
  }
  if { [llength $free_tracks] == 0 } {
    error "the $slice_master abstract keeps no $reserve_layer track free"
  }

  # Supply wires and pins of the top in the free tracks
  set track_spans [lmap y $free_tracks { list [expr { $y - $half_width }] [expr { $y + $half_width }] }]
  set shapes {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni { POWER GROUND } } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box getTechLayer] eq $layer } {
          lappend shapes [list "[$net getName] wire" $box]
        }
      }
    }
  }
  foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if { [$box getTechLayer] eq $layer } {
          lappend shapes [list "pin [$port getName]" $box]
        }
      }
    }
  }
  foreach shape $shapes {
    lassign $shape what box
    foreach span $track_spans {
      if { [$box yMin] < [lindex $span 1] && [$box yMax] > [lindex $span 0] } {
        lappend faults [format "%s at y %.3f um lies on a free %s track" $what [microns [$box yMin]] $reserve_layer]
        break
      }
    }
  }

  set share [expr { double([llength $free_tracks]) / $row_tracks }]
  if { abs($share - $reserve_share) > $reserve_tolerance } {
    lappend faults [format "%.3f of the %s tracks over the slice row are free, not %.3f" \
      $share $reserve_layer $reserve_share]
  }
  list [format "%d of %d %s tracks over the slice row free in the slices (%.3f), %d bands blocked across the die" \
      [llength $free_tracks] $row_tracks $reserve_layer $share [llength $top_bands]] \
    [expr { [llength $faults] == 0 }] $faults
}

# ---------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------

# The port whose clock reaches a clock pin, through clock gates and
# repeaters, or "" where it meets other logic.
proc clock_root { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach port [$net getBTerms] {
      if { [$port getIoType] eq "INPUT" } {
        return [$port getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach candidate [$inst getITerms] {
      set mterm [$candidate getMTerm]
      if { [$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT" } {
        set next $candidate
      }
    }
    if { $next eq "" && [is_repeater $inst] } {
      set next [$inst findITerm [[lindex [signal_pins [$inst getMaster] INPUT] 0] getName]]
    }
    if { $next eq "" } {
      return ""
    }
    set iterm $next
  }
  return ""
}

# The output pin that drives a net, past repeaters, or NULL.
proc driver_past_repeaters { net } {
  for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![is_repeater [$driver getInst]] } {
      return $driver
    }
    set inst [$driver getInst]
    set input [lindex [signal_pins [$inst getMaster] INPUT] 0]
    set net [[$inst findITerm [$input getName]] getNet]
  }
  return NULL
}

proc slice_pin { index name } {
  set iterm [$::slices($index) findITerm $name]
  if { $iterm eq "NULL" } {
    error "u_slice_$index has no pin $name"
  }
  return $iterm
}

# Chains 0 to 31 run from scan_in[k] into pin scan_in[k mod 4] of slice
# k / 4, and from its scan_out pin through a clamp to scan_out[k].
check slice_chains {
  set faults {}
  set chains [expr { $slice_count * $slice_chains }]
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set index [expr { $chain / $slice_chains }]
    set pin [expr { $chain % $slice_chains }]

    set source [scan_source [[slice_pin $index "scan_in\[$pin\]"] getNet]]
    if { $source ne [list port "scan_in\[$chain\]"] } {
      lappend faults "u_slice_$index/scan_in\[$pin\] is driven from [source_text $source], not port scan_in\[$chain\]"
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    if { $port eq "NULL" } {
      error "the top has no port scan_out\[$chain\]"
    }
    set expected [list block $slices($index) "scan_out\[$pin\]"]
    set driver [driver_past_repeaters [$port getNet]]
    set found 0
    if { $driver ne "NULL" && [$driver getInst] ne $slices($index) } {
      foreach iterm [[$driver getInst] getITerms] {
        if { [$iterm isInputSignal] && [scan_source [$iterm getNet]] eq $expected } {
          set found 1
        }
      }
    }
    if { !$found } {
      set text [expr { $driver eq "NULL" ? "no driver" : "[name_of [$driver getInst]]/[[$driver getMTerm] getName]" }]
      lappend faults "scan_out\[$chain\] does not come through a clamp from u_slice_$index/scan_out\[$pin\], but from $text"
    }
  }
  list "$chains chains through $slice_count slices" [expr { [llength $faults] == 0 }] $faults
}

# The top's own chains, from scan_out[k] back to scan_in[k], each on a
# single clock, none through a slice and none ending on the first stage
# of a synchronizer. Every scan flop of the top is on one of them.
check top_chains {
  set faults {}
  set flops {}
  foreach inst [$block getInsts] {
    if { [$inst findITerm SI] ne "NULL" } {
      lappend flops $inst
      set before($inst) [scan_source [[$inst findITerm SI] getNet]]
    }
  }
  if { [llength $flops] == 0 } {
    error "the top has no scan flops"
  }

  set chain $first_top_chain
  set lengths {}
  foreach { clock count } $top_chains {
    for { set part 0 } { $part < $count } { incr part; incr chain } {
      set port [$block findBTerm "scan_out\[$chain\]"]
      if { $port eq "NULL" } {
        error "the top has no port scan_out\[$chain\]"
      }
      set source [scan_source [$port getNet]]
      lassign $source kind last
      if { $kind ne "flop" } {
        lappend faults "scan_out\[$chain\] is not driven by a scan flop of the top: [source_text $source]"
        lappend lengths 0
        continue
      }
      if { [string match $first_stage_names [name_of $last]] } {
        lappend faults "chain $chain ends on the synchronizer first stage [name_of $last]"
      }
      set length 0
      set other_clocks 0
      set flop $last
      while { 1 } {
        if { [info exists chain_of($flop)] } {
          lappend faults "[name_of $flop] is on chain $chain and chain $chain_of($flop)"
          break
        }
        set chain_of($flop) $chain
        incr length
        set root [clock_root [$flop findITerm CLK]]
        if { $root ne $clock && [incr other_clocks] <= 3 } {
          lappend faults "[name_of $flop] on chain $chain is clocked from '$root', not $clock"
        }
        set source $before($flop)
        lassign $source kind object
        if { $kind eq "flop" } {
          set flop $object
        } elseif { $kind eq "port" } {
          if { $object ne "scan_in\[$chain\]" } {
            lappend faults "chain $chain starts at $object, not scan_in\[$chain\]"
          }
          break
        } elseif { $kind eq "block" } {
          lappend faults "chain $chain crosses into [source_text $source] at [name_of $flop]"
          break
        } else {
          lappend faults "chain $chain is cut at the scan input of [name_of $flop]: [source_text $source]"
          break
        }
      }
      if { $other_clocks > 3 } {
        lappend faults "chain $chain has [expr { $other_clocks - 3 }] more flops off $clock"
      }
      lappend lengths "$chain $clock $length"
    }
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
  list "[llength $flops] scan flops; chains [join $lengths {, }]; $loose on no chain" \
    [expr { [llength $faults] == 0 }] $faults
}

# ---------------------------------------------------------------------
# Slice controls
# ---------------------------------------------------------------------

proc centre_of { box } {
  return [list [$box xCenter] [$box yCenter]]
}

proc distance { from to } {
  return [microns [expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }]]
}

# Clamps of a slice, by side: the first cells past repeaters that read
# each slice output, and the cells that drive its core_valid pins past
# repeaters, as {cell pin} pairs. Synthesis may merge a clamp into the
# logic behind it, and that logic is then where the clamp stands.
proc slice_clamps { inst } {
  set box [$inst getBBox]
  set clamps { north {} south {} }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin [$mterm getName]
    set side [expr { [[$iterm getBBox] yCenter] > [$box yCenter] ? "north" : "south" }]
    if { [$mterm getIoType] eq "OUTPUT" } {
      set nets [list [$iterm getNet]]
      while { [llength $nets] } {
        set nets [lassign $nets net]
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if { $cell eq $inst || ![$load isInputSignal] } {
            continue
          }
          if { [is_repeater $cell] } {
            set output [lindex [signal_pins [$cell getMaster] OUTPUT] 0]
            set next [[$cell findITerm [$output getName]] getNet]
            if { $next ne "NULL" } {
              lappend nets $next
            }
          } else {
            dict lappend clamps $side [list $cell $pin]
          }
        }
      }
    } elseif { [string match core_valid* $pin] } {
      set driver [driver_past_repeaters [$iterm getNet]]
      if { $driver ne "NULL" } {
        dict lappend clamps south [list [$driver getInst] $pin]
      }
    }
  }
  return $clamps
}

# The one instance whose name starts with a prefix.
proc control_cell { prefix } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string equal -length [string length $prefix] $prefix [name_of $inst]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "$prefix* matches [llength $found] cells, not 1"
  }
  if { ![[lindex $found 0] isPlaced] } {
    error "[name_of [lindex $found 0]] is not placed"
  }
  return [lindex $found 0]
}

# Reset, clock-enable and north isolation registers and the clock gate
# near the slice's clock pin. Each isolation register near every clamp
# that it opens: the north one near the north clamps, the south one and
# the core port register near the south clamps and valid gates.
check slice_controls {
  set faults {}
  set worst { clock 0 north 0 south 0 }
  set counts {}
  for { set index 0 } { $index < $slice_count } { incr index } {
    set lane "g_lane\[$index\]"
    set clock_pin [centre_of [[slice_pin $index clk] getBBox]]
    set clamps [slice_clamps $slices($index)]

    set near_clock [lmap register $north_controls { control_cell "$lane.u_control_north.$register" }]
    lappend near_clock [control_cell "$lane.u_control_north.u_clock_gate."]
    foreach cell $near_clock {
      set gap [distance [centre_of [$cell getBBox]] $clock_pin]
      dict set worst clock [expr { max([dict get $worst clock], $gap) }]
      if { $gap > $clock_pin_distance } {
        lappend faults [format "%s is %.1f um from u_slice_%d/clk, over %.1f um" \
          [name_of $cell] $gap $index $clock_pin_distance]
      }
    }

    set openers [list north [control_cell "$lane.u_control_north.isolate_q"] \
                      south [control_cell "$lane.u_control_south.isolate_q"] \
                      south [control_cell "$lane.u_control_south.core_open_q"]]
    foreach { side cell } $openers {
      set side_clamps [dict get $clamps $side]
      if { [llength $side_clamps] == 0 } {
        error "u_slice_$index has no clamps on its $side side"
      }
      set place [centre_of [$cell getBBox]]
      set farthest 0
      foreach entry $side_clamps {
        lassign $entry clamp pin
        set gap [distance $place [centre_of [$clamp getBBox]]]
        if { $gap > $farthest } {
          set farthest $gap
          set farthest_entry $entry
        }
      }
      dict set worst $side [expr { max([dict get $worst $side], $farthest) }]
      if { $farthest > $clamp_distance } {
        lassign $farthest_entry clamp pin
        lappend faults [format "%s is %.1f um from the %s clamp %s of u_slice_%d/%s, over %.1f um" \
          [name_of $cell] $farthest $side [name_of $clamp] $index $pin $clamp_distance]
      }
    }
    lappend counts "[llength [dict get $clamps north]]/[llength [dict get $clamps south]]"
  }
  list [format "farthest %.1f um to a clock pin, %.1f um to a north clamp, %.1f um to a south clamp; clamps north/south by slice %s" \
      [dict get $worst clock] [dict get $worst north] [dict get $worst south] [join $counts {, }]] \
    [expr { [llength $faults] == 0 }] $faults
}

finish floorplan_top
