# =====================================================================
# bank_slice_slices_off.sdc
# Bank slice in its power-up window, reset held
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

# The slice clock runs for 16 cycles with the slice reset held before
# the reset is released, and this mode times that window.
set_case_analysis 0 [get_ports rst_n]

set scan_shift 0
source [file join $here bank_slice_ports.sdc]
