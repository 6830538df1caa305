# =====================================================================
# sim.mk
# Simulator commands of the project's own checks
# =====================================================================

# Included by sims.mk, after tools.mk has set POPPY.

SIM_THREADS ?= 4

# $(call sim_command,LIST,TOP,OPTIONS) compiles the files named in LIST
# and runs TOP at once, in four states.
sim_command = $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f $(1) --top $(2) $(3)

# Gate-level netlists run without the cells' specify blocks.
SIM_NETLIST_OPTIONS    = -nospecify

# Every register starts at zero instead of unknown.
SIM_ZERO_START         = --x-initial 0

# Every flop cell of the kit starts at zero as well. The cells' state
# tables hold the complement, so the tables start at one.
SIM_NETLIST_ZERO_START = $(SIM_ZERO_START) -initreg 1
