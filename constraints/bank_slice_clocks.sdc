# =====================================================================
# bank_slice_clocks.sdc
# Bank slice clock, uncertainty and derates
# =====================================================================

# ---------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so it carries twice the derate of
# the characterized cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]
