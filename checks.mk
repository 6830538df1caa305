# =====================================================================
# checks.mk
# Gate, equivalence, floorplan, early and fault checks of each level
# =====================================================================

# Included after flow.mk and tools.mk, whose stage rules and tool
# variables these targets use.

CHECKS_DIR    := $(CURDIR)/scripts/checks
CHECK_CASES   := tests/cases/checks
CHECK_FAULTS  := $(FLOW_BUILD)/checks/faults
CHECK_LOG     ?= 3_check

include tools/equiv/equiv.mk
include tools/early.mk

# ---------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------

bank_slice_MODES = func slices_off shift

# $(call check_level,LEVEL) defines the gate and the floorplan check of
# a placed level. Its layout, constraints and settings can be pointed
# at other files, which is how the fault cases run.
define check_level
$(1)_CHECK_LAYOUT ?= $$($(1)_RESULTS)/3_place.odb
$(1)_CHECK_SDC    ?= $$(foreach mode,$$($(1)_MODES),constraints/$(1)_$$(mode).sdc)
$(1)_CHECK_CONFIG ?= flow/$(1)/config.mk

.PHONY: gate-$(1) check-floorplan-$(1)

# Constraints of every mode, legal macros and connected supplies.
gate-$(1): $$($(1)_RESULTS)/3_place.odb
	$$(call flow_make,$(1)) $$(PNR_TOOL_VARS) RUN_SCRIPT=$$(CHECKS_DIR)/gate.tcl \
	  CHECK_LAYOUT=$$(abspath $$($(1)_CHECK_LAYOUT)) CHECK_SDC="$$(abspath $$($(1)_CHECK_SDC))" \
	  RUN_LOG_NAME_STEM=$$(CHECK_LOG)_gate run

# Utilization, keep-outs, pins, macros, scan chains and routing layers.
check-floorplan-$(1): $$($(1)_RESULTS)/3_place.odb
	$$(call flow_make,$(1)) $$(PNR_TOOL_VARS) RUN_SCRIPT=$$(CHECKS_DIR)/floorplan.tcl \
	  CHECK_LAYOUT=$$(abspath $$($(1)_CHECK_LAYOUT)) CHECK_CONFIG=$$(abspath $$($(1)_CHECK_CONFIG)) \
	  RUN_LOG_NAME_STEM=$$(CHECK_LOG)_floorplan run
endef

$(eval $(call check_level,bank_slice))

# ---------------------------------------------------------------------
# Early sign-off
# ---------------------------------------------------------------------

# The top is synthesized by the flow's own script with the slices as
# black boxes and the kit's libraries alone, so that its registers carry
# the names that the constraints match, and CI need not route the slice
# for its views. The result goes to a work folder of its own.
EARLY_BUILD           := $(FLOW_BUILD)/gateway_early
gateway_EARLY_RESULTS  = $(EARLY_BUILD)/results/asap7/gateway/base
gateway_EARLY_NETLIST  = $(gateway_EARLY_RESULTS)/1_2_yosys.v
gateway_EARLY_LOG      = $(EARLY_BUILD)/logs/asap7/gateway/base/1_2_yosys.log
gateway_EARLY_SOURCES  = $(gateway_SOURCES) rtl/slice/bank_slice.sv

$(gateway_EARLY_NETLIST): $(gateway_EARLY_SOURCES) $(gateway_SDC) $(SYNTH_SCRIPT) flow/gateway/config.mk tools/early.mk
	mkdir -p $(dir $(gateway_EARLY_LOG))
	$(call flow_make,gateway) WORK_HOME=$(EARLY_BUILD) VERILOG_FILES="$(abspath $(gateway_EARLY_SOURCES))" \
	  $(call early_synth_vars,bank_slice) SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES)' \
	  ADDITIONAL_LEFS= ADDITIONAL_LIBS= $(SYNTH_TARGET) > $(gateway_EARLY_LOG) 2>&1 \
	  || { tail -n 30 $(gateway_EARLY_LOG); rm -f $@; exit 1; }
	grep -h "$(EARLY_SYNTH_SUMMARY)" $(gateway_EARLY_LOG) || { rm -f $@; exit 1; }
	test "$$(grep -c '^ *bank_slice u_slice_[0-7] ' $@)" -eq 8 \
	  || { echo "$@ does not hold the eight slices as instances"; rm -f $@; exit 1; }
	! grep -q '^module bank_slice' $@ || { echo "$@ holds the slice's logic"; rm -f $@; exit 1; }

.PHONY: synth-gateway-early early-gateway early-bank_slice
synth-gateway-early: $(gateway_EARLY_NETLIST)

# Constraints of every mode against the limits, on the placed slice and
# on the top's netlist. Each run writes to build/signoff/LEVEL.early.
early-bank_slice: $(bank_slice_RESULTS)/3_place.def
	signoff run signoff/bank_slice.toml --early $< -j $(FLOW_THREADS)

early-gateway: $(gateway_EARLY_NETLIST)
	signoff run signoff/gateway.toml --early $< -j $(FLOW_THREADS)

# ---------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------

# Layouts with one fault each, from the placed slice.
$(CHECK_FAULTS)/%.odb: $(CHECK_CASES)/%.tcl $(CHECK_CASES)/apply_fault.tcl $(bank_slice_RESULTS)/3_place.odb
	mkdir -p $(@D)
	$(call flow_make,bank_slice) $(PNR_TOOL_VARS) RUN_SCRIPT=$(abspath $(CHECK_CASES)/apply_fault.tcl) \
	  FAULT_BASE=$(bank_slice_RESULTS)/3_place.odb FAULT_SCRIPT=$(abspath $<) FAULT_OUTPUT=$@ \
	  RUN_LOG_NAME_STEM=fault_$* run

# Flow settings and netlists with one line changed. A recipe that
# changes nothing is an error, so that a stale pattern cannot pass.
$(CHECK_FAULTS)/%.mk: $(CHECK_CASES)/%.mk.sed flow/bank_slice/config.mk
	mkdir -p $(@D)
	sed -f $< flow/bank_slice/config.mk > $@
	! cmp -s flow/bank_slice/config.mk $@

$(CHECK_FAULTS)/%.v: $(CHECK_CASES)/%.v.sed $(bank_slice_EQUIV_NETLIST)
	mkdir -p $(@D)
	sed -f $< $(bank_slice_EQUIV_NETLIST) > $@
	! cmp -s $(bank_slice_EQUIV_NETLIST) $@

# ---------------------------------------------------------------------
# Fault cases
# ---------------------------------------------------------------------

# Each check must fail on its bad input with the expected message.
.PHONY: check-faults
check-faults: $(bank_slice_RESULTS)/3_place.odb $(bank_slice_EQUIV_NETLIST)
	CHECK_MAKE="$(MAKE)" $(CHECKS_DIR)/faults.sh $(CHECK_CASES)/cases.txt $(CHECK_FAULTS)
