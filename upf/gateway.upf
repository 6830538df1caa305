# =====================================================================
# gateway.upf
# Power domains, supplies and isolation of the gateway
# =====================================================================

upf_version 2.1
set_design_top gateway

# ---------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------

# VDD_SW is removed by the board regulator, so it enters as a supply
# port and the block holds no power switch.
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD    -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS    -ports VSS

# ---------------------------------------------------------------------
# Power domains
# ---------------------------------------------------------------------

set slices {}
for {set slice 0} {$slice < 8} {incr slice} {
  lappend slices u_slice_$slice
}

create_power_domain PD_TOP   -include_scope
create_power_domain PD_SLICE -elements $slices

set_domain_supply_net PD_TOP   -primary_power_net VDD    -primary_ground_net VSS
set_domain_supply_net PD_SLICE -primary_power_net VDD_SW -primary_ground_net VSS

# ---------------------------------------------------------------------
# Power states
# ---------------------------------------------------------------------

add_port_state VDD    -state {ON 0.7}
add_port_state VDD_SW -state {ON 0.7} -state {OFF off}
add_port_state VSS    -state {GROUND 0}

create_pst gateway_pst -supplies {VDD VDD_SW VSS}
add_pst_state RUN        -pst gateway_pst -state {ON ON  GROUND}
add_pst_state SLICES_OFF -pst gateway_pst -state {ON OFF GROUND}

# ---------------------------------------------------------------------
# Isolation
# ---------------------------------------------------------------------

# Every slice output is clamped to 0 in the parent, on VDD, by the AND
# gates of isolation_clamp that the RTL already holds, so no cell is
# to be inserted. Each clamp group passes data while its pass signal is
# high. The pass signals come from the per-slice registers beside the
# clamps (isolate_q in slice_control_north and slice_control_south,
# core_open_q for core_ready), forced open by test_mode.
set north_outputs {scan_out gw_rq_valid gw_rq_data gw_credit gw_epoch_seen gw_core_busy gw_idle bist_done bist_fail}
set south_outputs {core_rsp_valid core_rdata}

for {set slice 0} {$slice < 8} {incr slice} {
  set lane "g_lane\[$slice\]"

  set_isolation iso_north_$slice -domain PD_SLICE \
    -elements [lmap port $north_outputs { format u_slice_%d/%s $slice $port }] \
    -applies_to outputs -clamp_value 0 \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal $lane/north_pass -isolation_sense low \
    -location parent

  set_isolation iso_south_$slice -domain PD_SLICE \
    -elements [lmap port $south_outputs { format u_slice_%d/%s $slice $port }] \
    -applies_to outputs -clamp_value 0 \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal $lane/south_pass -isolation_sense low \
    -location parent

  set_isolation iso_ready_$slice -domain PD_SLICE \
    -elements [list u_slice_$slice/core_ready] \
    -applies_to outputs -clamp_value 0 \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal $lane/core_pass -isolation_sense low \
    -location parent
}
