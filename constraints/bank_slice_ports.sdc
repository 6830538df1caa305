# =====================================================================
# bank_slice_ports.sdc
# Bank slice port budgets, derived from the gateway's
# =====================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set clk_edge [at_mean_arrival clk]

# ---------------------------------------------------------------------
# Core ports
# ---------------------------------------------------------------------

# Each delay is the gateway's 400 ps budget plus the top's port buffer
# and wire (80 ps), and the valid gate or the clamp (30 ps).
set core_inputs [get_ports {core_we* core_addr* core_wdata* core_be*}]

set_input_delay  {*}$clk_edge -max 480 $core_inputs
set_input_delay  {*}$clk_edge -min 0   $core_inputs
set_input_delay  {*}$clk_edge -max 510 [get_ports core_valid*]
set_input_delay  {*}$clk_edge -min 0   [get_ports core_valid*]
set_output_delay {*}$clk_edge -max 510 [get_ports {core_ready* core_rsp_valid* core_rdata*}]
set_output_delay {*}$clk_edge -min 0   [get_ports {core_ready* core_rsp_valid* core_rdata*}]

# ---------------------------------------------------------------------
# Gateway side
# ---------------------------------------------------------------------

# The top's registers drive these inputs and take these outputs. Of the
# 970 ps after uncertainty the slice keeps 300 ps for an input and
# 150 ps for an output, and the top has the rest.
set gateway_inputs  [get_ports {gw_axi_* gw_rsp_* gw_rd_* gw_rq_pop gw_epoch bist_start}]
set gateway_outputs [get_ports {gw_rq_valid gw_rq_data* gw_credit* gw_epoch_seen gw_core_busy* gw_idle bist_done bist_fail*}]

set_input_delay  {*}$clk_edge -max 670 $gateway_inputs
set_input_delay  {*}$clk_edge -min 0   $gateway_inputs
set_output_delay {*}$clk_edge -max 820 $gateway_outputs
set_output_delay {*}$clk_edge -min 0   $gateway_outputs

# The slice reset register stands beside the pin, and inside the slice
# the reset reaches every flop, so the slice keeps 800 ps.
set_input_delay  {*}$clk_edge -max 170 [get_ports rst_n]
set_input_delay  {*}$clk_edge -min 0   [get_ports rst_n]

# ---------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------

# The gateway's 4 ns shift budgets plus the top's scan wire across the
# row (400 ps), and the clamp on the way out (30 ps).
set_input_delay  {*}$clk_edge -max 4400 [get_ports scan_in*]
set_input_delay  {*}$clk_edge -min 0    [get_ports scan_in*]
set_output_delay {*}$clk_edge -max 4430 [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0    [get_ports scan_out*]

if {!$scan_shift} {
  # Outside shift, scan_in reaches only the scan inputs of the chains,
  # which scan_en = 0 deselects.
  set_false_path -from [get_ports scan_in*]
  # Outside shift, scan_out shows the last flop of each chain, which
  # nothing reads.
  set_false_path -to [get_ports scan_out*]
}
