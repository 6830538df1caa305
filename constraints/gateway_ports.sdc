# =====================================================================
# gateway_ports.sdc
# Gateway port budgets, crossings and asynchronous signals
# =====================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set clk_edge     [at_mean_arrival clk]
set apb_clk_edge [at_mean_arrival apb_clk]

# ---------------------------------------------------------------------
# clk: AXI slave and response stream
# ---------------------------------------------------------------------

set far_inputs  [get_ports -filter "direction == input"  {s_axi_* rsp_*}]
set far_outputs [get_ports -filter "direction == output" {s_axi_* rsp_*}]

set_input_delay  {*}$clk_edge -max 550 $far_inputs
set_input_delay  {*}$clk_edge -min 0   $far_inputs
set_output_delay {*}$clk_edge -max 550 $far_outputs
set_output_delay {*}$clk_edge -min 0   $far_outputs

# ---------------------------------------------------------------------
# clk: core ports and fence
# ---------------------------------------------------------------------

set cluster_inputs  [get_ports -filter "direction == input"  {core_* fence_*}]
set cluster_outputs [get_ports -filter "direction == output" {core_* fence_*}]

set_input_delay  {*}$clk_edge -max 400 $cluster_inputs
set_input_delay  {*}$clk_edge -min 0   $cluster_inputs
set_output_delay {*}$clk_edge -max 400 $cluster_outputs
set_output_delay {*}$clk_edge -min 0   $cluster_outputs

# ---------------------------------------------------------------------
# apb_clk: APB slave
# ---------------------------------------------------------------------

set apb_inputs  [get_ports -filter "direction == input"  apb_p*]
set apb_outputs [get_ports -filter "direction == output" apb_p*]

set_input_delay  {*}$apb_clk_edge -max 4000 $apb_inputs
set_input_delay  {*}$apb_clk_edge -min 0    $apb_inputs
set_output_delay {*}$apb_clk_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_clk_edge -min 0    $apb_outputs

# ---------------------------------------------------------------------
# Power control
# ---------------------------------------------------------------------

# pwr_sw_good comes from the board regulator with no clock and enters
# through a two-stage synchronizer, so only its skew to the first
# stage is bounded.
set_max_delay -ignore_clock_latency 1000 -from [get_ports pwr_sw_good]
# The synchronizer takes either value, so the input has no hold check.
set_false_path -hold -from [get_ports pwr_sw_good]

# pwr_sw_off_req is a level that the regulator samples on its own
# clock, so the path from its register is bounded, not timed.
set_max_delay -ignore_clock_latency 1000 -to [get_ports pwr_sw_off_req]

# ---------------------------------------------------------------------
# Crossings between clk and apb_clk
# ---------------------------------------------------------------------

# The clocks are asynchronous. Commands cross as a synchronized request
# with held data and return a synchronized acknowledge, and status
# returns as a held snapshot. Each path is bounded to one core period so
# that the held data settles before its qualifier.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks apb_clk]
# Hold between asynchronous clocks has no meaning at the synchronizers
# and the held data.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# ---------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------

if {$scan_shift} {
  # With test_mode high both resets bypass their synchronizers and the
  # tester drives them on the shift clocks, so they are timed as inputs.
  set_input_delay {*}$clk_edge     -max 4000 [get_ports rst_n]
  set_input_delay {*}$clk_edge     -min 0    [get_ports rst_n]
  set_input_delay {*}$apb_clk_edge -max 4000 [get_ports apb_rst_n]
  set_input_delay {*}$apb_clk_edge -min 0    [get_ports apb_rst_n]
} else {
  # rst_n and apb_rst_n are asynchronous and reach only their two-stage
  # synchronizers while test_mode is low, so only their skew is bounded.
  set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n apb_rst_n}]
  # The synchronizers take either value, so the resets have no hold check.
  set_false_path -hold -from [get_ports {rst_n apb_rst_n}]
}

# ---------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------

# Chains 0 to 38 shift on clk and chain 39 on apb_clk. The chip's scan
# routing and the tester take 4 ns of the 10 ns shift period on each
# side of a chain. The delays stand in every mode, and outside shift the
# scan ports are cut below.
set clk_chain_inputs  {}
set clk_chain_outputs {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend clk_chain_inputs  "scan_in\[$chain\]"
  lappend clk_chain_outputs "scan_out\[$chain\]"
}

set_input_delay  {*}$clk_edge     -max 4000 [get_ports $clk_chain_inputs]
set_input_delay  {*}$clk_edge     -min 0    [get_ports $clk_chain_inputs]
set_output_delay {*}$clk_edge     -max 4000 [get_ports $clk_chain_outputs]
set_output_delay {*}$clk_edge     -min 0    [get_ports $clk_chain_outputs]
set_input_delay  {*}$apb_clk_edge -max 4000 [get_ports {scan_in[39]}]
set_input_delay  {*}$apb_clk_edge -min 0    [get_ports {scan_in[39]}]
set_output_delay {*}$apb_clk_edge -max 4000 [get_ports {scan_out[39]}]
set_output_delay {*}$apb_clk_edge -min 0    [get_ports {scan_out[39]}]

if {!$scan_shift} {
  # Outside shift, scan_in reaches only the scan inputs of the chains,
  # which scan_en = 0 deselects.
  set_false_path -from [get_ports scan_in*]
  # Outside shift, scan_out shows the last flop of each chain, which
  # nothing reads.
  set_false_path -to [get_ports scan_out*]
}
