# =====================================================================
# layout.sdc
# Functional constraints with the scan controls left free
# =====================================================================

source [file join [file dirname [info script]] ../../constraints/gateway_func.sdc]

# Scan enable is left free in the layout, so that the shift paths get
# their hold repair with the functional ones. The sign-off modes fix it
# by case analysis. Test mode stays at 0: left free, it would time
# paths from the clk domain into the APB outputs that no mode has.
unset_case_analysis [get_ports scan_en]

# Free, scan enable needs a delay of its own. It changes only between
# shift and capture at the 10 ns shift period, and reaches the flops of
# both strips and the deep scan-enable trees of all eight slices from
# the east edge, so its setup is checked against that period, with the
# tester's 4 ns outside, like the scan ports below.
set_input_delay {*}$clk_edge -max 4000 [get_ports scan_en]
set_input_delay {*}$clk_edge -min 0    [get_ports scan_en]
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9  -hold  -from [get_ports scan_en]
# Its delay counts from clk, so its setup into the apb_clk chain would
# fall under the 1 ns bound between the two clocks. That chain shifts
# only in shift mode, which sign-off times on its own clock, so only
# its hold is kept here.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks apb_clk]

# The functional constraints take the scan ports out of timing. The
# layout times them too, so that the first and last flop of each chain
# get their hold repair. Their setup is checked against the 10 ns shift
# period, with the tester's 4 ns outside, since a chain end can lie
# across the die from its pin.
set_multicycle_path 10 -setup -reset_path -from [get_ports scan_in*]
set_multicycle_path 9  -hold  -reset_path -from [get_ports scan_in*]
set_multicycle_path 10 -setup -reset_path -to   [get_ports scan_out*]
set_multicycle_path 9  -hold  -reset_path -to   [get_ports scan_out*]
set_input_delay  {*}$clk_edge -max 4000 [get_ports scan_in*]
set_input_delay  {*}$clk_edge -min 0    [get_ports scan_in*]
set_output_delay {*}$clk_edge -max 4000 [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0    [get_ports scan_out*]

# Chain 39 shifts on apb_clk.
set_input_delay  {*}$apb_clk_edge -max 4000 [get_ports {scan_in[39]}]
set_input_delay  {*}$apb_clk_edge -min 0    [get_ports {scan_in[39]}]
set_output_delay {*}$apb_clk_edge -max 4000 [get_ports {scan_out[39]}]
set_output_delay {*}$apb_clk_edge -min 0    [get_ports {scan_out[39]}]
set_multicycle_path 1 -setup -from [get_ports {scan_in[39]}]
set_multicycle_path 0 -hold  -from [get_ports {scan_in[39]}]
set_multicycle_path 1 -setup -to   [get_ports {scan_out[39]}]
set_multicycle_path 0 -hold  -to   [get_ports {scan_out[39]}]

# The resets are bounded as asynchronous inputs, and that bound would
# also hold the scan outputs behind the clamps to 1 ns less the tester's
# share. The scan outputs are read only in shift, where the tester holds
# the resets, so those paths are left out of the layout.
set_false_path -from [get_ports { rst_n apb_rst_n }] -to [get_ports scan_out*]

# In shift the tester drives both resets on the shift clocks, and their
# hold into the synchronizers is checked from a zero delay. The layout
# checks the same hold here, so that each reset pin gets the delay that
# shift needs ahead of its synchronizers. Setup keeps the bound above.
unset_path_exceptions -hold -from [get_ports { rst_n apb_rst_n }]
set_input_delay {*}$clk_edge     -min 0 [get_ports rst_n]
set_input_delay {*}$apb_clk_edge -min 0 [get_ports apb_rst_n]
