# =====================================================================
# ir_grid.tcl
# Static drop of the top grid from its bumps
# =====================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IR_STAGE).odb $::env(IR_STAGE).sdc
source [file join [file dirname [info script]] bumps.tcl]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# ---------------------------------------------------------------------
# Resistances
# ---------------------------------------------------------------------

# The solver takes each layer's resistance from set_layer_rc, as the
# platform and flow/common/wire_rc.tcl give it (M8 and M9 at the
# extraction rules' values), and not from the technology layers.

# ---------------------------------------------------------------------
# Currents, estimated
# ---------------------------------------------------------------------

# Peak workload at the power that sign-off measured: 28.3 mW for each
# slice (its own run, bank_slice_signoff_02, with each SRAM at 3.0 mW)
# and 23.7 mW for the top's own cells (250.1 mW in all, run
# gateway_signoff_01, less eight slices). The SRAM share is an
# estimate, since the SRAM model is typical-only and abstract.
# IR_SLICE_MW sets another slice power, such as the one at the bench's
# SRAM access rate.
set slice_watts 28.3e-3
set top_watts 23.7e-3
if { [info exists ::env(IR_SLICE_MW)] } {
  set slice_watts [expr { $::env(IR_SLICE_MW) * 1e-3 }]
}
puts "Slice power [format %.2f [expr { $slice_watts * 1e3 }]] mW, top cells [format %.2f [expr { $top_watts * 1e3 }]] mW"
set volts 0.70

set placed_area 0
set top_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] eq "bank_slice" } {
    set_pdnsim_inst_power -inst [$inst getName] -power $slice_watts
  } elseif { [$inst isPlaced] && [$master getType] eq "CORE" } {
    lappend top_cells $inst
    set placed_area [expr { $placed_area + [$master getWidth] * [$master getHeight] }]
  } elseif { ![$master isBlock] } {
    set_pdnsim_inst_power -inst [$inst getName] -power 0
  }
}
foreach inst $top_cells {
  set master [$inst getMaster]
  set_pdnsim_inst_power -inst [$inst getName] \
    -power [expr { $top_watts * [$master getWidth] * [$master getHeight] / $placed_area }]
}

# ---------------------------------------------------------------------
# Bumps
# ---------------------------------------------------------------------

# Each bump feeds the M9 straps of its net under its 16 um pad, at the
# points that sign-off is given (bump_feed_points).
set sites [bump_sites]
set points [bump_feed_points]
set channel [open $reports/bumps.csv w]
puts $channel "x_um,y_um,net"
foreach site $sites {
  puts $channel [join $site ,]
}
close $channel

# ---------------------------------------------------------------------
# Drop
# ---------------------------------------------------------------------

# Until the top's cells are placed, VDD feeds nothing that draws.
set nets { VDD_SW VSS }
if { [llength $top_cells] } {
  lappend nets VDD
}
foreach net $nets {
  set sources $reports/bumps_$net.vsrc
  set channel [open $sources w]
  foreach point $points {
    lassign $point point_net x y
    if { $point_net eq $net } {
      puts $channel [format "%.3f, %.3f, 2, %.3f" $x $y [expr { $net eq "VSS" ? 0.0 : $volts }]]
    }
  }
  close $channel
  set_pdnsim_net_voltage -net $net -voltage [expr { $net eq "VSS" ? 0.0 : $volts }]
  puts "== $net, [llength [lsearch -all -index 2 $sites $net]] bumps"
  analyze_power_grid -net $net -vsrc $sources -voltage_file $reports/ir_$net.csv \
    -error_file $reports/ir_$net.rpt
}
