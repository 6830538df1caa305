# =====================================================================
# checks.mk
# Gate, equivalence, floorplan and fault checks of placed levels
# =====================================================================

# Included after flow.mk and tools.mk, whose stage rules and tool
# variables these targets use.

CHECKS_DIR    := $(CURDIR)/scripts/checks
CHECK_CASES   := tests/cases/checks
CHECK_FAULTS  := $(FLOW_BUILD)/checks/faults
CHECK_LOG     ?= 3_check

include tools/equiv/equiv.mk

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
