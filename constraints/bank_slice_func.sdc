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
