# =====================================================================
# ir_grid.tcl
# Static drop of the top grid from its bumps
# =====================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IR_STAGE).odb $::env(IR_STAGE).sdc
source [file join [file dirname [info script]] bumps.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reports $::env(REPORTS_DIR)

# ---------------------------------------------------------------------
# Resistances
# ---------------------------------------------------------------------

# The kit's LEF gives no resistance. Metals take the platform's ohms
# per um at their least width, cuts the platform's ohms a cut, and M8,
# M9 and V7, V8 the values of the layers below them, as sign-off takes
# them.
set ohms {
  M1 7.04175E-02 M2 4.62311E-02 M3 3.63251E-02 M4 2.03083E-02 M5 1.93005E-02
  M6 1.18619E-02 M7 1.25311E-02 M8 1.25311E-02 M9 1.25311E-02
  V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03
  V7 8.20E-03 V8 6.30E-03
}
foreach { name value } $ohms {
  set layer [$tech findLayer $name]
  if { [$layer getType] eq "ROUTING" } {
    set width [ord::dbu_to_microns [[$tech findLayer M7] getWidth]]
    if { $name ni { M8 M9 } } {
      set width [ord::dbu_to_microns [$layer getWidth]]
    }
    $layer setResistance [expr { $value * $width }]
  } else {
    $layer setResistance [expr { $value * 1000 }]
  }
}

# ---------------------------------------------------------------------
# Currents, estimated
# ---------------------------------------------------------------------

# Peak workload at the power that sign-off measured: 28.3 mW for each
# slice (its own run, bank_slice_signoff_02, with each SRAM at 3.0 mW)
# and 23.7 mW for the top's own cells (250.1 mW in all, run
# gateway_signoff_01, less eight slices). The SRAM share is an
# estimate, since the SRAM model is typical-only and abstract.
set slice_watts 28.3e-3
set top_watts 23.7e-3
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
