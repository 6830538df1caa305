# =====================================================================
# pdn.tcl
# Slice supply grid, with M6 straps as the block's supply pins
# =====================================================================

# The slice's own supply is VDD here. At the top it is the switched
# rail VDD_SW, which the top's M7 straps bring to these M6 pins.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------
# Standard cells
# ---------------------------------------------------------------------

# M6 straps repeat with the reserved bands (M6_RESERVE), one VSS and
# one VDD strap in the slice's own part of each band period, centred on
# its tracks 46 and 52. The M5 straps sit on M5 tracks too.
lassign $::env(M6_RESERVE) reserved period
set m6_pitch [expr { $period * 0.064 }]

define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch $m6_pitch -offset 1.2
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 2.42
add_pdn_connect -grid slice -layers { M1 M2 }
add_pdn_connect -grid slice -layers { M2 M5 }
add_pdn_connect -grid slice -layers { M5 M6 }

# ---------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------

# The macros' supply pins run along M4, under the M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo { 2.0 2.0 2.0 2.0 }
add_pdn_connect -grid sram -layers { M4 M5 }
