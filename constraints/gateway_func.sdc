# =====================================================================
# gateway_func.sdc
# Gateway top, functional mode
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

set scan_shift 0
source [file join $here gateway_ports.sdc]

# ---------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------

# scan_in reaches only the scan inputs of the chains, which scan_en = 0
# deselects.
set_false_path -from [get_ports scan_in*]
# scan_out shows the last flop of each chain, which nothing reads
# outside scan shift.
set_false_path -to [get_ports scan_out*]
