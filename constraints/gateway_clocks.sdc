# =====================================================================
# gateway_clocks.sdc
# Gateway clocks, uncertainty and derates
# =====================================================================

# ---------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name apb_clk -period $apb_clk_period [get_ports apb_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk apb_clk}]

# ---------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05
