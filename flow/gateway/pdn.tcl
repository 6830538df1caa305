# =====================================================================
# pdn.tcl
# Top supply grid: VDD, VDD_SW and VSS interleaved on M8 and M9
# =====================================================================

# The top's cells are on VDD. The slices' own VDD pins are the switched
# rail VDD_SW, which the board regulator removes while the cluster
# idles.
add_global_connection -net VDD -inst_pattern {^(?!u_slice_[0-7]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -inst_pattern {^u_slice_[0-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

set block [ord::get_db_block]
set die [$block getDieArea]
set height [ord::dbu_to_microns [$die yMax]]
set row_y $::env(SLICE_ROW_Y)
set row_top [expr { $row_y + [ord::dbu_to_microns [[[ord::get_db] findMaster bank_slice] getHeight]] }]

# ---------------------------------------------------------------------
# Top cells in the strips
# ---------------------------------------------------------------------

# Rails on M1 and M2 and straps on M5 as in the slice, then M6 straps
# along the strips alone, since over the slice row M6 belongs to the
# slices and to the group wiring, and M7 straps that join them to M8.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets { VDD VSS }
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets { VDD VSS }
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.8 -offset 1.2 -nets { VDD VSS }
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.8 -offset 2.4 \
  -number_of_straps 2 -nets { VDD VSS }
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.8 \
  -offset [expr { $row_top + 2.4 }] -number_of_straps [expr { int(($height - $row_top - 2.4) / 4.8) }] \
  -nets { VDD VSS }
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.096 -pitch 4.8 -offset 2.4 -nets { VDD VSS }

# ---------------------------------------------------------------------
# M8 and M9
# ---------------------------------------------------------------------

# Offsets count from the core's lower left corner, to a strap's centre.
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# M8 runs east to west, and it alone spreads the bump current east and
# west above M7. Over the strips it carries VDD and VSS, over the slice
# row VDD_SW and VSS. Its straps are 0.48 um wide at the 0.04 um space
# that straps under 0.5 um may keep, so 92% of the layer is metal,
# against 67% with the widest straps (2 um at 1 um). No strap straddles
# a slice edge, where the grid has nothing to join it to.
set strip_width 0.48
set strip_pitch 1.04
add_pdn_stripe -grid top -layer M8 -width $strip_width -spacing [expr { $strip_pitch / 2 - $strip_width }] \
  -pitch $strip_pitch -starts_with POWER -offset [expr { 1.0 - $core_y }] \
  -number_of_straps [expr { int(($row_y - 1.5) / $strip_pitch) }] -nets { VDD VSS }

set row_width 0.48
set row_pitch 1.04
add_pdn_stripe -grid top -layer M8 -width $row_width -spacing [expr { $row_pitch / 2 - $row_width }] \
  -pitch $row_pitch -starts_with POWER -offset [expr { $row_y + 2.0 - $core_y }] \
  -number_of_straps [expr { int(($row_top - $row_y - 2.0) / $row_pitch) }] -nets { VDD_SW VSS }

set north_first [expr { $row_top + 1.0 }]
add_pdn_stripe -grid top -layer M8 -width $strip_width -spacing [expr { $strip_pitch / 2 - $strip_width }] \
  -pitch $strip_pitch -starts_with POWER -offset [expr { $north_first - $core_y }] \
  -number_of_straps [expr { int(($height - 1.0 - $north_first) / $strip_pitch) }] -nets { VDD VSS }

# M9 runs north to south on the bump grid, whose columns stand 50 um
# apart (bumps.tcl). A bump's current must enter as many straps of its
# net as its 16 um pad covers, so the straps stand every 2.5 um and
# repeat every 25 um from the bump column as
#   VDD, VDD_SW, VSS, VDD_SW, VSS, VDD, VDD_SW, VSS, VDD_SW, VSS.
# A pad then covers three VDD_SW, three VSS and one VDD strap. The strap
# midway between two columns lies under no pad and is VDD: the VDD
# straps alone carry the north bumps' current across the slice row to
# the top's cells in the south strip, whose only VDD bump stands at the
# west end, and with one a period a cluster of registers and clock
# buffers in the south strip 290 um from that bump dropped 2.38% (run
# release_09). The straps are 1.0 um wide: the grid generator drops every
# other strap, without a message, at 1.2 um and more.
source [file join $::env(DESIGN_DIR) bumps.tcl]
set m9_width 1.0
set bump_x0 [lindex [bump_columns] 0]
set m9_first [expr { $bump_x0 - 25.0 * int($bump_x0 / 25.0) }]
foreach { step net } { 0 VDD 2.5 VDD_SW 5 VSS 7.5 VDD_SW 10 VSS 12.5 VDD 15 VDD_SW 17.5 VSS 20 VDD_SW 22.5 VSS } {
  add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch 25.0 \
    -offset [expr { $m9_first + $step - $core_x }] -nets $net
}

add_pdn_connect -grid top -layers { M1 M2 }
add_pdn_connect -grid top -layers { M2 M5 }
add_pdn_connect -grid top -layers { M5 M6 }
add_pdn_connect -grid top -layers { M6 M7 } -cut_pitch { 0.34 0.08 }
add_pdn_connect -grid top -layers { M7 M8 } -cut_pitch 0.078
add_pdn_connect -grid top -layers { M8 M9 } -cut_pitch 0.114

# ---------------------------------------------------------------------
# Slices
# ---------------------------------------------------------------------

# Over each slice the M7 straps carry VDD_SW and VSS and land on the
# slice's M6 supply pins, whose period (4.8 um) they cross at right
# angles. The kit's V6 cuts want 45 nm of space, hence the cut pitch.
define_pdn_grid -name slices -macro -cells bank_slice -voltage_domains CORE \
  -grid_over_boundary -halo { 0 0 0 0 }
add_pdn_stripe -grid slices -layer M7 -width 0.288 -spacing 0.096 -pitch 2.4 -offset 0.6 \
  -nets { VDD_SW VSS }
add_pdn_connect -grid slices -layers { M6 M7 } -cut_pitch { 0.34 0.08 }
add_pdn_connect -grid slices -layers { M7 M8 } -cut_pitch 0.078
