# =====================================================================
# gateway_slices_off.sdc
# Gateway top with the slices isolated and their clocks stopped
# =====================================================================

set here [file dirname [info script]]

set clk_period     1000
set apb_clk_period 10000
source [file join $here gateway_clocks.sdc]

# ---------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------

# Scan shift and the test overrides are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Outside ON and DRAIN the per-slice registers beside the clamps hold
# isolation on, the core ports closed and the slice clocks stopped, and
# this mode times the top alone in that state. The flops store their
# RTL value and drive only QN, so isolation (1) reads 0 on QN.
set_case_analysis 0 [get_pins {g_lane*.u_control_north.isolate_q*/QN}]
# South clamps, on the same isolation command as the north ones
set_case_analysis 0 [get_pins {g_lane*.u_control_south.isolate_q*/QN}]
# Core ports closed (0), read as 1 on QN
set_case_analysis 1 [get_pins {g_lane*.u_control_south.core_open_q*/QN}]
# Slice clock enables off (0), read as 1 on QN
set_case_analysis 1 [get_pins {g_lane*.u_control_north.clock_enable_q*/QN}]

set scan_shift 0
source [file join $here gateway_ports.sdc]
