# =====================================================================
# sims.mk
# Four-state, scan shift and Vt mix checks
# =====================================================================

# Included by the Makefile after flow.mk and checks.mk, whose level
# results and netlist rules these targets use.

include tools/sim/sim.mk

SIM_SCRIPTS       := $(CURDIR)/scripts/sim
SIM_CASES         := tests/cases/sim
SIM_CHECK         := $(SIM_SCRIPTS)/run_check.sh
SIM_TAG           ?= design
SIM_WORK           = $(FLOW_BUILD)/sim/$(SIM_TAG)
SIM_TIMEOUT       ?= 300
SIM_CELLS         := $(FLOW_BUILD)/sim/cells/asap7_cells.v
YOSYS             ?= yosys
PYTHON            ?= python3

# Largest share of SLVT cells, in percent of the logic cells
VT_SLVT_LIMIT_PCT := 28

# ---------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------

sim_slice_rtl  = rtl/common/gateway_pkg.sv $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv)) \
                 $(wildcard rtl/slice/*.sv)
sim_top_rtl    = rtl/top/gateway_top_pkg.sv $(filter-out %_pkg.sv,$(wildcard rtl/top/*.sv))
sim_models     = $(abspath tb/models/sram_fault_pkg.sv tb/models/fakeram_256x64.sv \
                 tb/models/ICGx1_ASAP7_75t_R.sv)
sim_blackboxes = fakeram_256x64 ICGx1_ASAP7_75t_R
sim_macros     = fakeram_256x64 bank_slice

# SIM_SWAP holds pairs FILE=COPY, each of which puts a changed copy in
# place of one source. The fault cases use it.
sim_swap = $(foreach file,$(1),$(or $(patsubst $(file)=%,%,$(filter $(file)=%,$(SIM_SWAP))),$(abspath $(file))))

# $(call sim_registers,TOP,FILES,BLACKBOXES,MACRO,OUTPUT) lists every
# register of an RTL level as an include for the harnesses. The models
# are read only to be left as black boxes.
sim_registers = REGISTER_TOP=$(1) REGISTER_FILES="$(2) $(sim_models)" REGISTER_BLACKBOXES="$(3)" \
                REGISTER_MACRO=$(4) REGISTER_OUTPUT=$(5) $(YOSYS) -q -c $(SIM_SCRIPTS)/list_registers.tcl

# $(call sim_list,FILES,LIST) writes a file list
sim_list = printf '%s\n' $(1) > $(2)

# Cell models of every Vt flavour, outside the repository. The clock
# gate takes the project's own model.
$(SIM_CELLS): $(SIM_SCRIPTS)/cell_models.py
	mkdir -p $(@D)
	$(PYTHON) $< $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@ --drop "ICGx1_ASAP7_75t_R"

# ---------------------------------------------------------------------
# Top RTL
# ---------------------------------------------------------------------

.PHONY: sims reset-x-rtl power-x-rtl scan-mode-rtl

# Control outputs known once reset has acted, from a start in which
# every register is unknown.
reset-x-rtl: work = $(SIM_WORK)/reset-x-rtl
reset-x-rtl:
	mkdir -p $(work)
	@$(call sim_registers,gateway,$(call sim_swap,$(sim_slice_rtl) $(sim_top_rtl)),bank_slice $(sim_blackboxes),TOP_REGISTER,$(work)/gateway_registers.svh)
	@$(call sim_list,+incdir+$(SIM_SCRIPTS) +incdir+$(work) +define+TOP_REGISTER_LIST \
	  $(call sim_swap,$(sim_slice_rtl) $(sim_top_rtl)) $(sim_models) \
	  $(SIM_SCRIPTS)/rail_pkg.sv $(SIM_SCRIPTS)/reset_x_tb.sv,$(work)/files.f)
	$(SIM_CHECK) reset-x $(work)/run.log $(SIM_TIMEOUT) $(call sim_command,$(work)/files.f,reset_x_tb)

# Power-down and power-up, and a loss of power-good, with every slice
# output unknown while its rail is off. The slice RTL runs inside its
# model under another name.
power-x-rtl: work = $(SIM_WORK)/power-x-rtl
power-x-rtl: logic = $(call sim_swap,rtl/slice/bank_slice.sv)
power-x-rtl:
	mkdir -p $(work)
	sed 's/^module bank_slice\b/module bank_slice_logic/' $(logic) > $(work)/bank_slice_logic.sv
	grep -q '^module bank_slice_logic\b' $(work)/bank_slice_logic.sv
	@$(call sim_registers,gateway,$(call sim_swap,$(sim_slice_rtl) $(sim_top_rtl)),bank_slice $(sim_blackboxes),TOP_REGISTER,$(work)/gateway_registers.svh)
	@$(call sim_registers,bank_slice,$(call sim_swap,$(sim_slice_rtl)),$(sim_blackboxes),SLICE_REGISTER,$(work)/bank_slice_registers.svh)
	@$(call sim_list,+incdir+$(SIM_SCRIPTS) +incdir+$(work) \
	  $(filter-out $(logic),$(call sim_swap,$(sim_slice_rtl) $(sim_top_rtl))) $(sim_models) \
	  $(SIM_SCRIPTS)/rail_pkg.sv $(work)/bank_slice_logic.sv $(SIM_SCRIPTS)/bank_slice_rail_model.sv \
	  $(SIM_SCRIPTS)/power_x_tb.sv,$(work)/files.f)
	status=0; \
	for run in cycle loss; do \
	  $(SIM_CHECK) power-x $(work)/$$run.log $(SIM_TIMEOUT) \
	    $(call sim_command,$(work)/files.f,power_x_tb,$(SIM_ZERO_START) +case=$$run) || status=1; \
	done; \
	exit $$status

# pwr_sw_off_req low while test_mode is high, with random state in every
# register of the top
scan-mode-rtl: work = $(SIM_WORK)/scan-mode-rtl
scan-mode-rtl:
	mkdir -p $(work)
	@$(call sim_registers,gateway,$(call sim_swap,$(sim_slice_rtl) $(sim_top_rtl)),bank_slice $(sim_blackboxes),TOP_REGISTER,$(work)/gateway_registers.svh)
	@$(call sim_list,+incdir+$(SIM_SCRIPTS) +incdir+$(work) \
	  $(call sim_swap,$(sim_slice_rtl) $(sim_top_rtl)) $(sim_models) \
	  $(SIM_SCRIPTS)/rail_pkg.sv $(SIM_SCRIPTS)/scan_mode_tb.sv,$(work)/files.f)
	$(SIM_CHECK) scan-mode $(work)/run.log $(SIM_TIMEOUT) $(call sim_command,$(work)/files.f,scan_mode_tb)

# ---------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------

# The routed netlist or DEF where it is newer than the placed database,
# else the placed one, which make writes when it is missing or old.
sim_newer = $(if $(shell test $(1) -nt $(2) && echo newer),$(1),$(3))

# $(call sim_level,LEVEL) defines the level's netlist checks. The input
# of each can be pointed at another file, which is how the fault cases
# run.
define sim_level
$(1)_RESET_NETLIST ?= $$($(1)_RESULTS)/1_2_yosys.v
$(1)_SCAN_NETLIST  ?= $$(call sim_newer,$$($(1)_RESULTS)/6_final.v,$$($(1)_RESULTS)/3_place.odb,$$($(1)_RESULTS)/3_place.odb.v)
$(1)_VT_DESIGN     ?= $$(call sim_newer,$$($(1)_RESULTS)/6_final.def,$$($(1)_RESULTS)/3_place.odb,$$($(1)_RESULTS)/3_place.def)

.PHONY: vt-mix-$(1)

# Share of SLVT cells in the netlist or layout
vt-mix-$(1): $$(filter %/3_place.def,$$($(1)_VT_DESIGN))
	mkdir -p $$(SIM_WORK)
	CHECK_INPUTS="$$($(1)_VT_DESIGN)" $$(SIM_CHECK) vt-mix $$(SIM_WORK)/vt-mix-$(1).log 60 \
	  $$(PYTHON) $$(SIM_SCRIPTS)/vt_mix.py $$($(1)_VT_DESIGN) --limit $$(VT_SLVT_LIMIT_PCT) --macros "$$(sim_macros)"
endef

$(foreach level,$(LEVELS),$(eval $(call sim_level,$(level))))

# ---------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------

# The routed netlists, which these checks only read: a missing one fails
# the check instead of starting the layout. The power cycle takes the
# synthesized top until a routed one newer than it exists.
gateway_FINAL_NETLIST    ?= $(gateway_RESULTS)/6_final.v
bank_slice_FINAL_NETLIST ?= $(bank_slice_RESULTS)/6_final.v
gateway_POWER_NETLIST    ?= $(call sim_newer,$(gateway_RESULTS)/6_final.v,$(gateway_RESULTS)/1_2_yosys.v,$(gateway_RESULTS)/1_2_yosys.v)

.PHONY: reset-x-netlist-bank_slice scan-shift-bank_slice scan-shift-gateway power-x-netlist

# The synthesized netlist from an unknown start, with the kit's cell
# models
reset-x-netlist-bank_slice: work = $(SIM_WORK)/reset-x-netlist-bank_slice
reset-x-netlist-bank_slice: $(bank_slice_RESULTS)/1_2_yosys.v $(SIM_CELLS)
	mkdir -p $(work)
	@$(call sim_list,+incdir+$(SIM_SCRIPTS) $(SIM_CELLS) $(sim_models) $(abspath $(bank_slice_RESET_NETLIST)) \
	  $(SIM_SCRIPTS)/slice_reset_x_tb.sv,$(work)/files.f)
	CHECK_INPUTS="$(bank_slice_RESET_NETLIST)" $(SIM_CHECK) reset-x $(work)/run.log $(SIM_TIMEOUT) \
	  $(call sim_command,$(work)/files.f,slice_reset_x_tb,$(SIM_NETLIST_OPTIONS))

# The top's synthesized netlist with the slices' netlist inside
.PHONY: reset-x-netlist-gateway
reset-x-netlist-gateway: work = $(SIM_WORK)/reset-x-netlist-gateway
reset-x-netlist-gateway: $(gateway_RESULTS)/1_2_yosys.v $(bank_slice_RESULTS)/1_2_yosys.v $(SIM_CELLS)
	mkdir -p $(work)
	@$(call sim_list,+incdir+$(SIM_SCRIPTS) $(SIM_CELLS) $(sim_models) $(abspath $(bank_slice_RESET_NETLIST)) \
	  $(abspath $(gateway_RESET_NETLIST)) $(SIM_SCRIPTS)/rail_pkg.sv $(SIM_SCRIPTS)/reset_x_tb.sv,$(work)/files.f)
	CHECK_INPUTS="$(bank_slice_RESET_NETLIST) $(gateway_RESET_NETLIST)" $(SIM_CHECK) reset-x $(work)/run.log $(SIM_TIMEOUT) \
	  $(call sim_command,$(work)/files.f,reset_x_tb,$(SIM_NETLIST_OPTIONS))

# A pattern through each of the four chains of the placed or routed
# netlist, after the rail request check of the top in test mode
scan-shift-bank_slice: work = $(SIM_WORK)/scan-shift-bank_slice
scan-shift-bank_slice: scan-mode-rtl $(filter %/3_place.odb.v,$(bank_slice_SCAN_NETLIST)) $(SIM_CELLS)
	mkdir -p $(work)
	CHECK_INPUTS="$(bank_slice_SCAN_NETLIST)" $(SIM_CHECK) scan-chains $(work)/chains.log 60 \
	  $(PYTHON) $(SIM_SCRIPTS)/scan_chains.py $(bank_slice_SCAN_NETLIST) $(work)/scan_chains.svh
	@$(call sim_list,+incdir+$(SIM_SCRIPTS) +incdir+$(work) $(SIM_CELLS) $(sim_models) \
	  $(abspath $(bank_slice_SCAN_NETLIST)) $(SIM_SCRIPTS)/scan_shift_tb.sv,$(work)/files.f)
	$(SIM_CHECK) scan-shift $(work)/run.log $(SIM_TIMEOUT) \
	  $(call sim_command,$(work)/files.f,scan_shift_tb,$(SIM_NETLIST_OPTIONS))

# A pattern through each of the top's 40 chains in its routed netlist,
# with the slices' routed netlist behind the clamps of chains 0 to 31
scan-shift-gateway: work = $(SIM_WORK)/scan-shift-gateway
scan-shift-gateway: $(SIM_CELLS)
	mkdir -p $(work)
	CHECK_INPUTS="$(gateway_FINAL_NETLIST) $(bank_slice_FINAL_NETLIST)" $(SIM_CHECK) scan-chains $(work)/chains.log 60 \
	  $(PYTHON) $(SIM_SCRIPTS)/scan_chains.py $(gateway_FINAL_NETLIST) $(work)/scan_chains.svh \
	  --block $(bank_slice_FINAL_NETLIST)
	@$(call sim_list,+incdir+$(SIM_SCRIPTS) +incdir+$(work) $(SIM_CELLS) $(sim_models) \
	  $(abspath $(bank_slice_FINAL_NETLIST) $(gateway_FINAL_NETLIST)) $(SIM_SCRIPTS)/rail_pkg.sv \
	  $(SIM_SCRIPTS)/scan_shift_gateway_tb.sv,$(work)/files.f)
	$(SIM_CHECK) scan-shift $(work)/run.log $(SIM_TIMEOUT) \
	  $(call sim_command,$(work)/files.f,scan_shift_gateway_tb,$(SIM_NETLIST_OPTIONS))

# The power cycle of power-x-rtl on the top's netlist, with the slices
# modelled as there. Every flop cell of the top is scanned, and the
# isolation is read from the clamp enables traced in the netlist.
power-x-netlist: work = $(SIM_WORK)/power-x-netlist
power-x-netlist: logic = $(call sim_swap,rtl/slice/bank_slice.sv)
power-x-netlist: $(SIM_CELLS)
	mkdir -p $(work)
	sed 's/^module bank_slice\b/module bank_slice_logic/' $(logic) > $(work)/bank_slice_logic.sv
	grep -q '^module bank_slice_logic\b' $(work)/bank_slice_logic.sv
	CHECK_INPUTS="$(gateway_POWER_NETLIST)" $(SIM_CHECK) netlist-probes $(work)/probes.log 60 \
	  $(PYTHON) $(SIM_SCRIPTS)/netlist_probes.py $(gateway_POWER_NETLIST) $(work)/gateway_registers.svh \
	  $(work)/gateway_clamps.svh
	@$(call sim_registers,bank_slice,$(call sim_swap,$(sim_slice_rtl)),$(sim_blackboxes),SLICE_REGISTER,$(work)/bank_slice_registers.svh)
	@$(call sim_list,+incdir+$(SIM_SCRIPTS) +incdir+$(work) +define+NETLIST_CLAMPS $(SIM_CELLS) \
	  $(filter-out $(logic),$(call sim_swap,$(sim_slice_rtl))) $(sim_models) $(abspath $(gateway_POWER_NETLIST)) \
	  $(SIM_SCRIPTS)/rail_pkg.sv $(work)/bank_slice_logic.sv $(SIM_SCRIPTS)/bank_slice_rail_model.sv \
	  $(SIM_SCRIPTS)/power_x_tb.sv,$(work)/files.f)
	status=0; \
	for run in cycle loss; do \
	  $(SIM_CHECK) power-x $(work)/$$run.log $(SIM_TIMEOUT) \
	    $(call sim_command,$(work)/files.f,power_x_tb,$(SIM_NETLIST_OPTIONS) $(SIM_NETLIST_ZERO_START) +case=$$run) || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------------
# All checks and their fault cases
# ---------------------------------------------------------------------

sims:
	status=0; \
	for target in reset-x-rtl reset-x-netlist-bank_slice power-x-rtl scan-shift-bank_slice vt-mix-bank_slice \
	              scan-shift-gateway power-x-netlist; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# The value of a variable, for the fault cases
sim-value-%:
	@echo $($*)

# Each check must fail on its bad input with the expected message.
# SIM_MAKEFILES names the makefiles for the runs of the cases where the
# top Makefile does not include this one.
SIM_MAKEFILES ?=

.PHONY: sim-faults
sim-faults:
	CHECK_MAKE="$(MAKE) $(SIM_MAKEFILES)" $(SIM_SCRIPTS)/faults.sh $(SIM_CASES)/cases.txt $(FLOW_BUILD)/sim/faults
