# =====================================================================
# synth.tcl
# Synthesis of one level from the flow's variables
# =====================================================================

proc flow_var { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  return $default
}

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set_thread_count [flow_var NUM_CORES 1]

# ---------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------

# Standard cells ahead of the macros, since the first library sets the
# units (ps and fF).
read_liberty {*}$::env(SLOW_LIB_FILES)
set_dont_use [concat $::env(DONT_USE_CELLS) [flow_var SYNTH_DONT_USE_CELLS]]
read_lef $::env(TECH_LEF) $::env(SC_LEF) {*}[flow_var ADDITIONAL_LEFS]
flow_source $::env(PLATFORM_DIR)/setRC.tcl

set_tie_cells -per_port -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)
set_port_buffer [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]

# ---------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------

# Every register of the RTL keeps a flip-flop of its own name and
# polarity, so that the sign-off checks can pair it with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if { [flow_var SYNTH_CLOCK_GATE_CELL] ne "" } {
  unset_dont_use [flow_var SYNTH_CLOCK_GATE_CELL]
  set_clock_gating -cells [flow_var SYNTH_CLOCK_GATE_CELL] \
    -min_bits [flow_var SYNTH_CLOCK_GATE_MIN_BITS 8]
}

# ---------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------

# Partitions named here stay instances with the ports of their RTL, for a
# top that is synthesized before its partitions have views.
set blackboxes {}
foreach module [flow_var SYNTH_BLACKBOXES] {
  lappend blackboxes -blackbox $module
}
read_rtl -top $::env(DESIGN_NAME) -ignore_assertions {*}$blackboxes {*}$::env(VERILOG_FILES)

# The constraints source the sign-off command's helper from its folder.
set sdc_folders {}
if { [flow_var SDC_HELPER_DIR] ne "" } {
  set sdc_folders [list -read_dir [flow_var SDC_HELPER_DIR]]
}
read_sdc {*}$sdc_folders $::env(SDC_FILE)

# Port budgets count from the mean clock arrival at the registers, so
# the clock is taken to reach them with no tree in front.
set_clock_latency 0 [all_clocks]

# Every clamp of a slice output stays a gate of its own, so that the
# floorplan can place it beside its slice. Left free, synthesis merges
# the north clamps into the read gather and credit logic in the middle
# of the north strip.
set clamps [get_cells -quiet {g_lane[*].u_clamp_*}]
if { [llength $clamps] > 0 } {
  set_dont_touch $clamps
}

synthesize -effort high

# ---------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------

write_netlist $results/1_2_yosys.v
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_stat.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
