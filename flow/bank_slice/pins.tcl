# =====================================================================
# pins.tcl
# Gateway-side pins north, core ports south
# =====================================================================

# Ports of the given buses, each in bit order.
proc bus_ports { buses } {
  set ports {}
  foreach bus $buses {
    set bits [lmap port [get_ports -quiet "$bus\\\[*\\\]"] { get_name $port }]
    if { [llength $bits] == 0 } {
      set bits [lmap port [get_ports -quiet $bus] { get_name $port }]
    }
    if { [llength $bits] == 0 } {
      error "the slice has no port $bus"
    }
    lappend ports {*}[lsort -dictionary $bits]
  }
  return $ports
}

# The bits of one core port p: bits W p to W p + W - 1 of each vector.
proc core_port_ports { port } {
  set ports {}
  foreach bus { core_valid core_ready core_we core_addr core_be core_wdata core_rsp_valid core_rdata } {
    set bits [bus_ports $bus]
    set width [expr { [llength $bits] / 2 }]
    lappend ports {*}[lrange $bits [expr { $port * $width }] [expr { ($port + 1) * $width - 1 }]]
  }
  return $ports
}

# Groups along a stretch of one edge, west to east, in um. Each group
# takes a share of the stretch in proportion to its pins, and keeps its
# pins in order.
proc edge_groups { edge from to groups } {
  set length [expr { $to - $from }]
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  foreach group $groups {
    set to [expr { $from + $length * [llength $group] / $total }]
    set_io_pin_constraint -pin_names $group -region [format "%s:%.3f-%.3f" $edge $from $to] -group -order
    set from $to
  }
}

set die [[ord::get_db_block] getDieArea]
set west [expr { [ord::dbu_to_microns [$die xMin]] + 1.0 }]
set east [expr { [ord::dbu_to_microns [$die xMax]] - 1.0 }]
set middle [expr { ($west + $east) / 2 }]

# ---------------------------------------------------------------------
# North: write lanes, read commands and returns, control
# ---------------------------------------------------------------------

# The clock pin sits at the middle of the edge, under the slice's clock
# gate in the top.
set_io_pin_constraint -pin_names clk -region [format "top:%.3f-%.3f" [expr { $middle - 0.2 }] [expr { $middle + 0.2 }]]

edge_groups top $west [expr { $middle - 0.3 }] [list \
  [bus_ports { gw_axi_valid gw_axi_addr gw_axi_strb gw_axi_data }] \
  [bus_ports { gw_rd_valid gw_rd_addr }] \
  [bus_ports { gw_epoch gw_epoch_seen gw_core_busy gw_idle gw_credit }] \
  [bus_ports { bist_start bist_done bist_fail }] \
  [bus_ports { rst_n test_mode scan_en scan_in scan_out }]]

edge_groups top [expr { $middle + 0.3 }] $east [list \
  [bus_ports { gw_rq_valid gw_rq_pop gw_rq_data }] \
  [bus_ports { gw_rsp_valid gw_rsp_addr gw_rsp_strb gw_rsp_data }]]

# ---------------------------------------------------------------------
# South: core port 0 west of core port 1
# ---------------------------------------------------------------------

edge_groups bottom $west $east [list [core_port_ports 0] [core_port_ports 1]]
