# =====================================================================
# chain_clock.tcl
# The last flop of the APB chain clocked from clk
# =====================================================================

set clock_pin [[chain_end 39] findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm clk] getNet]
