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

source [file join $here bank_slice_ports.sdc]

# ---------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------

# scan_in reaches only the scan inputs of the chains, which scan_en = 0
# deselects.
set_false_path -from [get_ports scan_in*]
# scan_out shows the last flop of each chain, which nothing reads
# outside scan shift.
set_false_path -to [get_ports scan_out*]
