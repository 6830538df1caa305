# =====================================================================
# report_layout.tcl
# Timing, clock and area figures of a layout stage
# =====================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------

# After the tree, wires are estimated from the placement. At global
# route the routes are made again from the saved database, which also
# gives their overflow. The final database is timed on its extraction,
# read once for each corner.
switch -glob $stage {
  4_* {
    estimate_parasitics -placement
  }
  5_* {
    source $::env(FASTROUTE_TCL)
    puts "== global route"
    global_route -allow_congestion \
      -congestion_report_file $::env(REPORTS_DIR)/${stage}_congestion.rpt
    estimate_parasitics -global_routing
  }
  6_* {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
  }
}

# ---------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------

puts "== setup"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "== hold"
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner $::env(CORNERS) {
  puts "== worst setup and hold, $corner corner"
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end -digits 1
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end -digits 1
}
puts "== worst setup endpoints, slow corner"
report_checks -path_delay max -scenes slow -group_path_count 30 -format end -digits 1
puts "== worst setup paths, slow corner"
report_checks -path_delay max -scenes slow -group_path_count 5 -fields { fanout cap slew } -digits 1
puts "== worst hold endpoints, fast corner"
report_checks -path_delay min -scenes fast -group_path_count 20 -format end -digits 1
puts "== worst hold path, fast corner"
report_checks -path_delay min -scenes fast -fields { fanout cap slew } -digits 1

# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------

puts "== clock skew"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
puts "== clock latency"
foreach corner $::env(CORNERS) {
  report_clock_latency -scenes $corner -digits 1
}

# With hardened blocks, the same again with their own trees counted,
# as their timing views give them.
set blocks [get_cells -quiet -filter "is_macro == true" *]
if { [llength $blocks] > 0 } {
  puts "== clock skew and latency with the blocks' own trees"
  report_clock_skew -setup -include_internal_latency -digits 1
  report_clock_skew -hold -include_internal_latency -digits 1
  foreach corner $::env(CORNERS) {
    report_clock_latency -scenes $corner -include_internal_latency -digits 1
  }
}

# Clock tree delay inside a block at one corner, {min max} at a slew,
# from the clock tree path tables of its timing view. Empty where the
# view has none, as for an SRAM.
proc view_tree_delay { master pin corner slew } {
  set view ""
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    if { [file tail $file] eq "${master}_$corner.lib" } {
      set view $file
    }
  }
  if { $view eq "" } {
    return {}
  }
  set channel [open $view]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set section [string range $text $start [string first "\n    pin(" $text [expr { $start + 1 }]]]
  set delays {}
  foreach kind { min max } {
    if { ![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*.\\s*values\\(\"(\[^\"\]*)\"" \
           $section -> template values] } {
      return {}
    }
    regexp "lu_table_template\\($template\\).*?index_1\\(\"(\[^\"\]*)\"" $text -> index
    set slews [split $index ,]
    set values [split $values ,]
    set delay [lindex $values end]
    for { set i 1 } { $i < [llength $slews] } { incr i } {
      if { $slew <= [lindex $slews $i] } {
        set low [lindex $slews [expr { $i - 1 }]]
        set share [expr { ($slew - $low) / ([lindex $slews $i] - $low) }]
        set before [lindex $values [expr { $i - 1 }]]
        set delay [expr { $before + $share * ([lindex $values $i] - $before) }]
        break
      }
    }
    lappend delays $delay
  }
  return $delays
}

# Register clock arrival midway between early and late, as the port
# budgets count it, of the top's own registers and, through each
# block's clock pin and its view, of the blocks' registers.
proc mid_arrival { pin corner } {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if { [regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2 }]
  }
  return ""
}

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
puts "== register clock arrival"
dict for {corner pins} [::clock_arrival::sinks clk] {
  set times [dict values $pins]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "%-8s %5d sinks, mean %6.1f, min %6.1f, max %6.1f, skew %5.1f ps" $corner \
    [llength $times] $mean $low $high [expr { $high - $low }]]
  dict for {pin time} $pins {
    if { [get_property [$pin instance] ref_name] eq "fakeram_256x64" } {
      puts [format "         %s %6.1f ps" [get_full_name $pin] $time]
    }
  }

  foreach block $blocks {
    foreach pin [get_pins -quiet -of_objects $block -filter "direction == input"] {
      if { ![sta::is_clock $pin] } {
        continue
      }
      set arrival [mid_arrival $pin $corner]
      if { $arrival eq "" } {
        continue
      }
      set slew [get_property $pin slew_max]
      set inside [view_tree_delay [get_property $block ref_name] [get_property $pin lib_pin_name] $corner $slew]
      if { [llength $inside] != 2 } {
        continue
      }
      lassign $inside fastest slowest
      set low [expr { min($low, $arrival + $fastest) }]
      set high [expr { max($high, $arrival + $slowest) }]
      puts [format "         %-20s pin %6.1f, registers %6.1f to %6.1f, mean %6.1f ps" \
        [get_full_name $pin] $arrival [expr { $arrival + $fastest }] [expr { $arrival + $slowest }] \
        [expr { $arrival + ($fastest + $slowest) / 2 }]]
    }
  }
  puts [format "%-8s both levels: min %6.1f, max %6.1f, skew %5.1f ps" $corner $low $high [expr { $high - $low }]]
}

# ---------------------------------------------------------------------
# Cells and area
# ---------------------------------------------------------------------

set cells 0
set slvt 0
set clock_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
  if { [string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]] } {
    incr clock_cells
  }
}
puts "== cells"
puts [format "standard cells %d, SLVT %d (%.1f%%), clock tree cells %d" \
  $cells $slvt [expr { 100.0 * $slvt / $cells }] $clock_cells]
report_design_area
