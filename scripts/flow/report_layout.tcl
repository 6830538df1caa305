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
# Register clock pins alone, each midway between its early and late
# arrival, as the port budgets count them. Clock gates and macros are
# left out by the helper that the constraints use.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
puts "== register clock arrival"
dict for {corner pins} [::clock_arrival::sinks clk] {
  set times [dict values $pins]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  puts [format "%-8s %5d sinks, mean %6.1f, min %6.1f, max %6.1f, skew %5.1f ps" $corner \
    [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr { [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] }]]
  dict for {pin time} $pins {
    if { [get_property [$pin instance] ref_name] eq "fakeram_256x64" } {
      puts [format "         %s %6.1f ps" [get_full_name $pin] $time]
    }
  }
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
