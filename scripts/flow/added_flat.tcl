# =====================================================================
# added_flat.tcl
# Flat hold slack through every hold buffer
# =====================================================================

# The design is read as make flat-timing reads it: the top and its
# eight slices from their netlists and the flow's own extraction.
set out [open $::env(ADDED_OUT) w]

foreach library $::env([string toupper $::env(ADDED_CORNER)]_LIB_FILES) {
  if { ![string match *bank_slice* [file tail $library]] } {
    read_liberty $library
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design gateway

read_spef $::env(FLAT_TOP_SPEF)
for { set slice 0 } { $slice < 8 } { incr slice } {
  read_spef -path u_slice_$slice $::env(FLAT_SLICE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]

# ---------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------

# Hold slack through each hold buffer of the top and of slice 0 to 7,
# in ps, with the slice's instance path in front of its own names.
set pins [get_pins -quiet -filter "direction == output" hold*/*]
for { set slice 0 } { $slice < 8 } { incr slice } {
  set pins [concat $pins [get_pins -quiet -filter "direction == output" u_slice_$slice/hold*/*]]
}
foreach pin $pins {
  set slack [get_property $pin slack_min]
  if { $slack eq "" || abs($slack) > 1e6 } {
    set slack none
  }
  puts $out [join [list slack [get_full_name $pin] $slack] \t]
}
puts $out [join [list worst [format %.2f [expr { [sta::worst_slack_cmd max] * 1e12 }]] \
  [format %.2f [expr { [sta::worst_slack_cmd min] * 1e12 }]]] \t]
puts $out end
close $out
