# =====================================================================
# gateway_func.sdc
# Bad input: the functional mode at a 700 ps clock
# =====================================================================

# The top's functional constraints with the clock period cut to 700 ps,
# which the layout cannot meet, so the flat timing check must fail.
set here [file join [file dirname [info script]] .. .. .. constraints]

set clk_period     700
set apb_clk_period 10000
source [file join $here gateway_clocks.sdc]

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set scan_shift 0
source [file join $here gateway_ports.sdc]
