# =====================================================================
# bank_slice_shift.sdc
# Bank slice, scan shift mode
# =====================================================================

set here [file dirname [info script]]

set clk_period 10000
source [file join $here bank_slice_clocks.sdc]

# ---------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------

# The chains shift with every clock gate open and the reset taken
# straight from the port.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set scan_shift 1
source [file join $here bank_slice_ports.sdc]
