# =====================================================================
# gateway_shift.sdc
# Gateway top, scan shift mode
# =====================================================================

set here [file dirname [info script]]

set clk_period     10000
set apb_clk_period 10000
source [file join $here gateway_clocks.sdc]

# ---------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------

# The chains shift with every clock gate open, isolation forced off and
# the resets taken straight from the ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set scan_shift 1
source [file join $here gateway_ports.sdc]
