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

# The functional constraints take the scan ports out of timing. The
# layout times them at the functional clock as well, so that the first
# and last flop of each chain get their hold repair, and gives them the
# same half period as scan_en.
set_multicycle_path 1 -setup -reset_path -from [get_ports scan_in*]
set_multicycle_path 0 -hold  -reset_path -from [get_ports scan_in*]
set_multicycle_path 1 -setup -reset_path -to   [get_ports scan_out*]
set_multicycle_path 0 -hold  -reset_path -to   [get_ports scan_out*]
set_input_delay  {*}$clk_edge -max 500 [get_ports scan_in*]
set_input_delay  {*}$clk_edge -min 0   [get_ports scan_in*]
set_output_delay {*}$clk_edge -max 500 [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0   [get_ports scan_out*]
