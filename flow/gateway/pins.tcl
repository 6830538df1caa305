# =====================================================================
# pins.tcl
# Lane pins over their slices, core ports under them
# =====================================================================

# Bits from to to of a bus, in bit order.
proc bus_bits { bus from to } {
  set ports {}
  for { set bit $from } { $bit <= $to } { incr bit } {
    set port [get_ports -quiet "$bus\\\[$bit\\\]"]
    if { [llength $port] == 0 } {
      error "the top has no port $bus\[$bit\]"
    }
    lappend ports [get_name $port]
  }
  return $ports
}

# Every bit of the given buses and single ports, in bit order.
proc whole_buses { buses } {
  set ports {}
  foreach bus $buses {
    set bits [lmap port [get_ports -quiet "$bus\\\[*\\\]"] { get_name $port }]
    if { [llength $bits] == 0 } {
      set bits [lmap port [get_ports -quiet $bus] { get_name $port }]
    }
    if { [llength $bits] == 0 } {
      error "the top has no port $bus"
    }
    lappend ports {*}[lsort -dictionary $bits]
  }
  return $ports
}

# Groups along a stretch of one edge, in um, each taking a share of the
# stretch in proportion to its pins and keeping its pins in order.
proc edge_groups { edge from to groups } {
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set length [expr { $to - $from }]
  foreach group $groups {
    set to [expr { $from + $length * [llength $group] / $total }]
    set_io_pin_constraint -pin_names $group -region [format "%s:%.3f-%.3f" $edge $from $to] -group -order
    set from $to
  }
}

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

# Slices by index, with their x extent in um.
foreach inst [$block getInsts] {
  if { [regexp {^u_slice_(\d+)$} [$inst getName] -> index] } {
    set box [$inst getBBox]
    set slice_x($index) [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    set slice_top [ord::dbu_to_microns [$box yMax]]
  }
}
set slices [array size slice_x]
set channel [expr { [lindex $slice_x(1) 0] - [lindex $slice_x(0) 1] }]

# ---------------------------------------------------------------------
# North: control at the centre, each lane over its slice
# ---------------------------------------------------------------------

set lane_buses { s_axi_wstrb 8 s_axi_wdata 64 s_axi_rdata 64 rsp_strb 8 rsp_data 64 }
set lane_pins 0
foreach { bus bits } $lane_buses {
  incr lane_pins $bits
}

# The clock and the reset sit at the middle of the edge, with the
# burst, response and completion controls on either side of them, at
# the pitch of the lanes.
set control [lsearch -all -inline -not -regexp \
  [lsort -dictionary [lmap port [get_ports { s_axi_* rsp_* }] { get_name $port }]] \
  {^(s_axi_wdata|s_axi_wstrb|s_axi_rdata|rsp_data|rsp_strb)\[}]
set half [expr { [llength $control] / 2 }]
set pitch [expr { [lindex $slice_x(0) 1] - [lindex $slice_x(0) 0] + $channel }]
set pin_pitch [expr { $pitch / $lane_pins }]
set middle [expr { $width / 2 }]
set control_west [expr { $middle - ($half + 1) * $pin_pitch }]
set control_east [expr { $middle + ([llength $control] - $half + 1) * $pin_pitch }]

set_io_pin_constraint -pin_names { clk rst_n } \
  -region [format "top:%.3f-%.3f" [expr { $middle - $pin_pitch }] [expr { $middle + $pin_pitch }]]
edge_groups top $control_west [expr { $middle - $pin_pitch }] [list [lrange $control 0 [expr { $half - 1 }]]]
edge_groups top [expr { $middle + $pin_pitch }] $control_east [list [lrange $control $half end]]

# Lane s holds bits 64 s to 64 s + 63 of each data bus and 8 s to
# 8 s + 7 of each strobe bus, in the order of the slice's own pins:
# AXI write data on the west, read and response data on the east.
for { set lane 0 } { $lane < $slices } { incr lane } {
  lassign $slice_x($lane) from to
  if { $from < $middle && $to > $control_west } {
    set to $control_west
  }
  if { $to > $middle && $from < $control_east } {
    set from $control_east
  }
  set groups {}
  foreach { bus bits } $lane_buses {
    lappend groups [bus_bits $bus [expr { $lane * $bits }] [expr { ($lane + 1) * $bits - 1 }]]
  }
  edge_groups top $from $to $groups
}

# ---------------------------------------------------------------------
# South: the two core ports of each slice under it
# ---------------------------------------------------------------------

# The bits of core port p, in the order of the slice's own pins.
proc core_port_pins { port } {
  set pins {}
  foreach { bus bits } { core_valid 1 core_ready 1 core_we 1 core_addr 10 core_be 8
                         core_wdata 64 core_rsp_valid 1 core_rdata 64 } {
    lappend pins {*}[bus_bits $bus [expr { $port * $bits }] [expr { ($port + 1) * $bits - 1 }]]
  }
  return $pins
}

for { set slice 0 } { $slice < $slices } { incr slice } {
  lassign $slice_x($slice) from to
  set from [expr { max(1.0, $from - $channel / 2) }]
  set to [expr { min($width - 1.0, $to + $channel / 2) }]
  edge_groups bottom $from $to [list [core_port_pins [expr { 2 * $slice }]] \
    [core_port_pins [expr { 2 * $slice + 1 }]]]
}

# ---------------------------------------------------------------------
# West and east: along the north strip
# ---------------------------------------------------------------------

# Both side edges take their pins beside the north strip, which holds
# the APB registers, the sequencer and the BIST control at its west end,
# and the heads of the top's chains.
set strip_bottom [expr { $slice_top + 1.0 }]
set strip_top [expr { $height - 1.0 }]

edge_groups left $strip_bottom $strip_top [list \
  [whole_buses { apb_clk apb_rst_n apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata apb_pstrb apb_pprot }] \
  [whole_buses { apb_pready apb_prdata apb_pslverr }] \
  [whole_buses { fence_req fence_ack pwr_sw_good pwr_sw_off_req }]]

edge_groups right $strip_bottom $strip_top [list \
  [whole_buses { scan_en test_mode }] \
  [whole_buses { scan_in }] \
  [whole_buses { scan_out }]]
