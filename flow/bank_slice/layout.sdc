# =====================================================================
# layout.sdc
# Functional constraints with the scan controls left free
# =====================================================================

source [file join [file dirname [info script]] ../../constraints/bank_slice_func.sdc]

# Scan enable and test mode are left free in the layout, so that the
# shift paths get their hold repair with the functional ones. The
# sign-off modes fix both by case analysis.
unset_case_analysis [get_ports { scan_en test_mode }]

# Free, they need a delay of their own at the functional clock. Half the
# period leaves the scan enable its buffer tree to every scan flop.
set_input_delay {*}$clk_edge -max 500 [get_ports { scan_en test_mode }]
set_input_delay {*}$clk_edge -min 0   [get_ports { scan_en test_mode }]
