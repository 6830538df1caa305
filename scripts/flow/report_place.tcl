# =====================================================================
# report_place.tcl
# Timing, area, pins and scan of a placed level
# =====================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]

# ---------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------

# Setup binds at the slow corner and hold at the fast one.
puts "== setup"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "== hold"
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "== worst setup endpoints, slow corner"
report_checks -path_delay max -scenes slow -group_path_count 30 -format end -digits 1
puts "== worst setup paths, slow corner"
report_checks -path_delay max -scenes slow -group_path_count 5 -fields { fanout cap slew } -digits 1
puts "== worst hold path, fast corner"
report_checks -path_delay min -scenes fast -digits 1

# ---------------------------------------------------------------------
# Cells and area
# ---------------------------------------------------------------------

set cells 0
set slvt 0
set flops 0
set scan_flops 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    incr macros
    continue
  }
  if { [$master getType] ne "CORE" } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL $name] } {
    incr slvt
  }
  if { [string match DFF* $name] } {
    incr flops
  }
  if { [string match SDF* $name] } {
    incr scan_flops
  }
}
puts "== cells"
puts [format "standard cells %d, macros %d, SLVT %d (%.1f%%)" \
  $cells $macros $slvt [expr { 100.0 * $slvt / $cells }]]
puts "flip-flops without scan $flops, scan flops $scan_flops"
report_design_area

# ---------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------

set die [$block getDieArea]
foreach port [$block getBTerms] {
  if { [$port getSigType] in { POWER GROUND } } {
    continue
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  if { [$box yMin] == [$die yMin] } {
    set edge south
  } elseif { [$box yMax] == [$die yMax] } {
    set edge north
  } elseif { [$box xMin] == [$die xMin] } {
    set edge west
  } else {
    set edge east
  }
  dict incr pins $edge
}
puts "== pins by edge"
puts $pins

# ---------------------------------------------------------------------
# Routability
# ---------------------------------------------------------------------

# A global route of the placed design, for its overflow only.
puts "== global route"
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt
