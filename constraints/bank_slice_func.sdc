# =====================================================================
# bank_slice_func.sdc
# Bank slice, functional mode
# =====================================================================

set here [file dirname [info script]]

set clk_period 1000
source [file join $here bank_slice_clocks.sdc]

# ---------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------

# Scan shift and the test overrides are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set scan_shift 0
source [file join $here bank_slice_ports.sdc]
