# =====================================================================
# eco.tcl
# Timing repair of the routed top, as its own stage
# =====================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set hold_margin $::env(LAYOUT_HOLD_MARGIN)

# Setup is repaired to a margin on the routed layout, since the worst
# paths (the ports into the AXI ingress and ordering table) sit in
# registers clocked up to 73 ps before the budgets' reference register,
# and their slack moved 12 ps with an unrelated change. Flat timing
# counts the inputs from a slice register, which in this tree is
# clocked about 20 ps after the top's reference; at a margin of 40 ps,
# s_axi_rready kept +41.9 ps at sign-off but +11.1 ps flat, against the
# 15 ps that flat timing must keep.
set setup_margin 48

# ---------------------------------------------------------------------
# Parasitics and misses
# ---------------------------------------------------------------------

# The routed layout is timed on its extraction, or on the parasitics of
# an earlier sign-off run where ECO_SPEF_DIR names its folder. The
# extraction reaches timing only through a SPEF, read for each corner.
proc read_parasitics { } {
  if { [env_var_exists_and_non_empty ECO_SPEF_DIR] } {
    foreach { corner file } { slow SS.spef fast FF.spef } {
      read_spef -corner $corner [file join $::env(ECO_SPEF_DIR) $file]
    }
  } else {
    set spef $::env(RESULTS_DIR)/5_4_eco.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  }
}

proc report_slack { label } {
  puts "== $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

read_parasitics
report_slack "before the ECO"

set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]

# Sign-off judges the slew of every net, also of those that a mode holds
# constant, which this timer leaves without a slew. The test-mode tree
# is one: a 170 um net from an INVx1 read 618 ps at SS in sign-off and
# nothing here. Slew is therefore counted and repaired with test mode
# free, and its case analysis is put back before the timing repair.
unset_case_analysis [get_ports test_mode]
set slew_misses [sta::max_slew_violation_count]
puts "ECO: $slew_misses pins over their slew limit"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Timing repair can take out a port's buffer where it gains nothing,
# which sign-off counts as a port without one, and it sizes most of the
# output port buffers down to the delay cell HB1xp67, about 70 ps at SS.
# Flat timing of both levels, whose budget reference lies in a slice
# 76 ps before the top's, then missed on s_axi_rdata. Each output
# therefore gets the port buffer back: inserted where its driver is no
# buffer, or resized from the delay cell. The port buffering command adds
# one to every output, so outputs are checked one by one. Edits from here
# on are routed at the end.
global_route -start_incremental
buffer_ports -inputs

# The cell that port buffering chose at placement
set port_buffer BUFx3_ASAP7_75t_L
set delay_cell HB1xp67_ASAP7_75t_L
set resized 0
foreach port [get_ports -filter "direction == output"] {
  set net [get_nets -of_objects $port]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $driver] != 1 } {
    continue
  }
  set cell [get_cells -of_objects $driver]
  if { ![get_property $cell is_buffer] } {
    regsub -all {[^A-Za-z0-9_]} [get_name $port] _ name
    insert_buffer -net $net -buffer_cell $port_buffer \
      -buffer_name eco_output_$name -net_name eco_output_$name
  } elseif { [get_property [get_property $cell liberty_cell] name] eq $delay_cell } {
    replace_cell $cell $port_buffer
    incr resized
  }
}
set port_buffers [expr { [llength [$block getInsts]] - [dict size $before] + $resized }]
puts "ECO: $port_buffers port buffers added or resized"

set repair [expr { $port_buffers > 0 || $setup_slack < $setup_margin || $hold_slack < 0 || $slew_misses > 0 }]

# ---------------------------------------------------------------------
# Repair round
# ---------------------------------------------------------------------

# Cells that the repair adds, resizes or moves get their nets routed
# again, and every other wire stays as it is.
if { $repair } {
  remove_fillers
  # Slew misses seen on sign-off's parasitics, which the flow's own
  # extraction can miss, are mended first.
  if { $slew_misses > 0 } {
    repair_design -slew_margin 10
  }
  set_case_analysis 0 [get_ports test_mode]
  repair_timing -setup -setup_margin $setup_margin

  # Area recovery of the cells that placement and repair added: setup
  # repeaters, slew and load repair and rebuilt gates are sized down or
  # given a higher threshold where their paths keep more than the setup
  # margin and the 24 ps that the layout keeps in hand for routing, and
  # every other cell is held. The nets of the changed cells are routed
  # again below, and some come out longer: recovered to the setup margin
  # alone, a path through load_slew7853 fell from +103 to +28 ps in this
  # timer and to +24 ps at sign-off, its net grown from 21.7 to 31.4 fF.
  # On the routed top of release run release_04 the recovery took the
  # setup repeaters from 285.0 to 233.1 um2 and the slew and load repair
  # from 66.5 to 51.3 um2, with the worst setup and hold slack as before
  # (+29.2 and +10.2 ps) and no net over the slew margin. Slew is then
  # repaired only where a net breaks its limit: a repair to the margin
  # after the recovery found no such net, but buffered 8 nets into the
  # slices for sharper edges, which no limit asks for, and one of them
  # put 56 ps on core_ready[1].
  set recovery_margin [expr { $setup_margin + $::env(LAYOUT_SETUP_MARGIN) }]
  set held {}
  foreach inst [$block getInsts] {
    if { ![regexp {(rebuffer|split|remap|wire|max_length|load_slew|max_cap)[0-9]} [$inst getName]]
         && ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  repair_timing -recover_power 100 -setup_margin $recovery_margin
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  unset_case_analysis [get_ports test_mode]
  set slew_misses [sta::max_slew_violation_count]
  puts "ECO: $slew_misses pins over their slew limit after the recovery"
  if { $slew_misses > 0 } {
    repair_design -slew_margin 10
  }
  set_case_analysis 0 [get_ports test_mode]

  unset_dont_use [get_lib_cells HB*xp67_*]
  source $::env(HOLD_REPAIR_TCL)
  set_dont_use [get_lib_cells HB*xp67_*]
  detailed_placement
  check_placement -verbose

  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name]
         && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } } {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "ECO: [dict size $nets] nets to route again"
  dict for { name net } $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }

  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  read_parasitics
  report_slack "after the ECO"
} else {
  set_case_analysis 0 [get_ports test_mode]
  global_route -end_incremental
  puts "ECO: setup and hold met on the routed layout, nothing to repair"
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
