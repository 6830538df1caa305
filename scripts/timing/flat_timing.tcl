# =====================================================================
# flat_timing.tcl
# Timing of the top and its slices as one design
# =====================================================================

# Inputs: FLAT_MODE, FLAT_CORNER (slow or fast), FLAT_SDC, the two
# finished netlists and their parasitics, and FLAT_REPORT.
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# ---------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------

# Cells and SRAMs of the corner. The slice's own timing view is left out,
# since the slice is read as its netlist.
set libraries [expr { $corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES) }]
foreach library $libraries {
  if { ![string match *bank_slice* [file tail $library]] } {
    read_liberty $library
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ---------------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------------

read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design gateway

read_spef $::env(FLAT_TOP_SPEF)
for { set slice 0 } { $slice < 8 } { incr slice } {
  read_spef -path u_slice_$slice $::env(FLAT_SLICE_SPEF)
}

# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------

# The top's constraints of the mode, with the clock tree built, and the
# SRAMs' derate for their typical-only view, which the slice's own
# constraints carry.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]

# ---------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------

# The timer keeps times in seconds.
set setup [expr { [sta::worst_slack_cmd max] * 1e12 }]
set hold  [expr { [sta::worst_slack_cmd min] * 1e12 }]
set channel [open $::env(FLAT_REPORT) w]
puts $channel [format "%s %s setup %.1f ps hold %.1f ps" $mode $corner $setup $hold]
close $channel
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
puts [format "flat %s %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
if { $setup < 0 || $hold < 0 } {
  puts "FAIL flat timing $mode $corner"
  exit 1
}
puts "PASS flat timing $mode $corner"
