# =====================================================================
# port_slack.tcl
# Worst slack of every port from hand-off files
# =====================================================================

set handoff $::env(PORT_HANDOFF)
set level   $::env(PORT_LEVEL)
set corner  $::env(PORT_CORNER)
set sdc     $::env(PORT_SDC)

set corner_libraries { SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES }
set corner_views     { SS slow TT typical FF fast }
if { ![dict exists $corner_libraries $corner] } {
  puts "port slack: error: unknown corner $corner"
  exit 1
}

proc need { path } {
  if { ![file readable $path] } {
    puts "port slack: error: cannot read $path"
    exit 1
  }
  return $path
}

# ---------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------

# The kit's cells at every threshold that the flow uses and the SRAM,
# then each hardened block by its hand-off views.
suppress_message STA 1212
read_lef [need $::env(TECH_LEF)]
read_lef [need $::env(SC_LEF)]
foreach lef $::env(ADDITIONAL_LEFS) {
  if { [string match $::env(PLATFORM_DIR)/* $lef] } {
    read_lef [need $lef]
  }
}

# Sign-off reads its own copy of the kit's sequential libraries, in which
# the clock gates' CLK to GCLK arcs have no when condition. With the
# kit's files the slice's shift mode leaves some 3,300 endpoints
# unconstrained, against none with the copy, so a library is read from
# sign-off's copy wherever the level's run holds one.
set copies $::env(PORT_LIBERTY_COPIES)
foreach library $::env([dict get $corner_libraries $corner]) {
  if { [file exists $copies$library] } {
    puts "port slack: [file tail $library] from sign-off's copy"
    set library $copies$library
  }
  read_liberty [need $library]
}
read_liberty [need $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib]
foreach block $::env(PORT_BLOCKS) {
  read_lef [need $handoff/lef/$block.lef]
  read_liberty [need $handoff/lib/${block}_[dict get $corner_views $corner].lib]
}

# ---------------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------------

read_verilog [need $handoff/netlist/$level.v]
link_design $level

# One extraction per corner, or one for all corners.
set spef $handoff/spef/${level}_$corner.spef
if { ![file exists $spef] } {
  set spef $handoff/spef/$level.spef
}
read_spef [need $spef]

# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------

# The sign-off helper, where the SDC sources it, picks its reference
# registers from propagated arrivals on the routed tree. The SPEF is
# read again afterwards because the timer keeps each net's reduced
# model from the first arrival that the SDC asked for.
set ::clock_tree_built 1
puts "port slack: reading [file tail $sdc]"
if { [catch { read_sdc [need $sdc] } message] } {
  puts "port slack: error: $sdc: $message"
  exit 1
}
puts "port slack: read [file tail $sdc]"
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef

# ---------------------------------------------------------------------
# Slacks
# ---------------------------------------------------------------------

# Whether the port's net reaches a cell. The timer's slack of a port
# that meets nothing is not defined, and it gives a different figure
# from one session to the next.
proc connected { port } {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set edges [expr { [get_property $port direction] eq "output" ? [$vertex in_edge_iterator] : [$vertex out_edge_iterator] }]
  set found [$edges has_next]
  $edges finish
  return $found
}

# Times in ps, as the kit's libraries give them. A port that is on no
# timed path reads INF. Clock sources, ports held by case analysis and
# ports that meet nothing carry no budget and are named as such.
set channel [open $::env(PORT_REPORT).part w]
puts $channel "worst\t[sta::worst_slack_cmd max]\t[sta::worst_slack_cmd min]"
foreach port [get_ports *] {
  set pin [sta::get_port_pin $port]
  if { [sta::is_clock_src $pin] } {
    set slacks {clock clock}
  } elseif { [sta::pin_sim_logic_value $pin] in {0 1} } {
    set slacks {constant constant}
  } elseif { ![connected $port] } {
    set slacks {none none}
  } else {
    set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  puts $channel [join [list port [get_full_name $port] {*}$slacks] \t]
}
set unconstrained {}
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  lappend unconstrained {*}[lrange $error 1 end]
}
puts $channel "unconstrained\t[llength $unconstrained]"
foreach pin [lsort $unconstrained] {
  puts $channel "endpoint\t$pin"
}
close $channel
file rename -force $::env(PORT_REPORT).part $::env(PORT_REPORT)
puts "port slack: [file tail $::env(PORT_REPORT)] written"
