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

bank_slice_FLOORPLAN_SCRIPT = $(CHECKS_DIR)/floorplan.tcl
gateway_FLOORPLAN_SCRIPT    = $(CHECKS_DIR)/floorplan_top.tcl

# The top counts each slice's content from the routed slice, whose
# abstract and timing views it was placed with.
gateway_CHECK_SLICE_LAYOUT ?= $(bank_slice_RESULTS)/6_final.def
gateway_CHECK_CONTENT       = $(FLOW_BUILD)/checks/bank_slice_content.txt
gateway_FLOORPLAN_VARS      = CHECK_SLICE_CONTENT=$(gateway_CHECK_CONTENT)

# $(call gate_check,LEVEL) defines the gate of a placed level. Its
# layout and constraints can be pointed at other files, which is how
# the fault cases run.
define gate_check
$(1)_CHECK_LAYOUT ?= $$($(1)_RESULTS)/3_place.odb
$(1)_CHECK_SDC    ?= $$(foreach mode,$$($(1)_MODES),constraints/$(1)_$$(mode).sdc)

.PHONY: gate-$(1)

# Constraints of every mode, legal macros and connected supplies.
gate-$(1): $$($(1)_RESULTS)/3_place.odb
	$$(call flow_make,$(1)) $$(PNR_TOOL_VARS) RUN_SCRIPT=$$(CHECKS_DIR)/gate.tcl \
	  CHECK_LAYOUT=$$(abspath $$($(1)_CHECK_LAYOUT)) CHECK_SDC="$$(abspath $$($(1)_CHECK_SDC))" \
	  RUN_LOG_NAME_STEM=$$(CHECK_LOG)_gate run
endef

# $(call floorplan_check,LEVEL) defines the floorplan and scan check of
# a placed level, on its layout and flow settings.
define floorplan_check
$(1)_CHECK_LAYOUT ?= $$($(1)_RESULTS)/3_place.odb
$(1)_CHECK_CONFIG ?= flow/$(1)/config.mk

.PHONY: check-floorplan-$(1)

# Utilization, keep-outs, pins, macros, scan chains and routing layers.
check-floorplan-$(1): $$($(1)_RESULTS)/3_place.odb $$($(1)_CHECK_CONTENT)
	$$(call flow_make,$(1)) $$(PNR_TOOL_VARS) RUN_SCRIPT=$$($(1)_FLOORPLAN_SCRIPT) \
	  CHECK_LAYOUT=$$(abspath $$($(1)_CHECK_LAYOUT)) CHECK_CONFIG=$$(abspath $$($(1)_CHECK_CONFIG)) \
	  $$($(1)_FLOORPLAN_VARS) RUN_LOG_NAME_STEM=$$(CHECK_LOG)_floorplan run
endef

$(eval $(call gate_check,bank_slice))
$(eval $(call floorplan_check,bank_slice))
$(eval $(call floorplan_check,gateway))

# Cells, taps and SRAMs of the routed slice.
$(gateway_CHECK_CONTENT): $(gateway_CHECK_SLICE_LAYOUT) $(CHECKS_DIR)/content.tcl
	mkdir -p $(@D)
	$(call flow_make,bank_slice) $(PNR_TOOL_VARS) RUN_SCRIPT=$(CHECKS_DIR)/content.tcl \
	  CHECK_LAYOUT=$(abspath $<) CONTENT_FILE=$@ RUN_LOG_NAME_STEM=$(CHECK_LOG)_content run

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

# $(call fault_inputs,LEVEL) makes the bad inputs of a level's cases:
# layouts with one fault each, from the placed level, and flow settings
# with one line changed. A recipe that changes nothing is an error, so
# that a stale pattern cannot pass.
define fault_inputs
$$(CHECK_FAULTS)/$(1)/%.odb: $$(CHECK_CASES)/%.tcl $$(CHECK_CASES)/apply_fault.tcl $$($(1)_RESULTS)/3_place.odb
	mkdir -p $$(@D)
	$$(call flow_make,$(1)) $$(PNR_TOOL_VARS) RUN_SCRIPT=$$(abspath $$(CHECK_CASES)/apply_fault.tcl) \
	  FAULT_BASE=$$($(1)_RESULTS)/3_place.odb FAULT_SCRIPT=$$(abspath $$<) FAULT_OUTPUT=$$@ \
	  RUN_LOG_NAME_STEM=fault_$$* run

$$(CHECK_FAULTS)/$(1)/%.mk: $$(CHECK_CASES)/%.mk.sed flow/$(1)/config.mk
	mkdir -p $$(@D)
	sed -f $$< flow/$(1)/config.mk > $$@
	! cmp -s flow/$(1)/config.mk $$@
endef

$(eval $(call fault_inputs,bank_slice))
$(eval $(call fault_inputs,gateway))

# Netlists with one line changed.
$(CHECK_FAULTS)/bank_slice/%.v: $(CHECK_CASES)/%.v.sed $(bank_slice_EQUIV_NETLIST)
	mkdir -p $(@D)
	sed -f $< $(bank_slice_EQUIV_NETLIST) > $@
	! cmp -s $(bank_slice_EQUIV_NETLIST) $@

# The top's netlist from synthesis alone, linked and written as a DEF
# with no layout. Sign-off's faults of crossings and structure copy it
# over the routed DEF in their own copy of the build.
UNPLACED_DEF := $(CHECK_FAULTS)/gateway/unplaced.def

.PHONY: unplaced-gateway
unplaced-gateway: $(gateway_EARLY_NETLIST)
	mkdir -p $(dir $(UNPLACED_DEF))
	$(call flow_make,gateway) $(PNR_TOOL_VARS) RUN_SCRIPT=$(abspath tests/faults/unplaced.tcl) \
	  UNPLACED_NETLIST=$(abspath $<) UNPLACED_DEF=$(UNPLACED_DEF) RUN_LOG_NAME_STEM=fault_unplaced run

# ---------------------------------------------------------------------
# Fault cases
# ---------------------------------------------------------------------

# Each check must fail on its bad input with the expected message. The
# slice's cases need only the placed slice; the top's need the placed
# top, and so the routed slice.
CHECK_MAKE ?= $(MAKE)

.PHONY: check-faults check-faults-bank_slice check-faults-gateway
check-faults-bank_slice: $(bank_slice_RESULTS)/3_place.odb $(bank_slice_EQUIV_NETLIST)
	CHECK_MAKE="$(CHECK_MAKE)" $(CHECKS_DIR)/faults.sh $(CHECK_CASES)/cases.txt $(CHECK_FAULTS) bank_slice

check-faults-gateway: $(gateway_RESULTS)/3_place.odb $(gateway_CHECK_CONTENT)
	CHECK_MAKE="$(CHECK_MAKE)" $(CHECKS_DIR)/faults.sh $(CHECK_CASES)/cases.txt $(CHECK_FAULTS) gateway

check-faults: check-faults-bank_slice check-faults-gateway

# ---------------------------------------------------------------------
# Flat timing across the hierarchy
# ---------------------------------------------------------------------

# The top and its eight slices read as one design from their finished
# netlists and parasitics, in every mode at the slow and the fast corner.
FLAT_MODES   ?= func slices_off shift
FLAT_CORNERS ?= slow fast
FLAT_SDC_DIR ?= constraints
FLAT_DIR     := $(FLOW_BUILD)/flat

.PHONY: flat-timing
flat-timing: $(gateway_RESULTS)/6_final.def $(bank_slice_RESULTS)/6_final.def
	mkdir -p $(FLAT_DIR)
	status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(call flow_make,gateway) $(PNR_TOOL_VARS) RUN_SCRIPT=$(CURDIR)/scripts/timing/flat_timing.tcl \
	      FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(abspath $(FLAT_SDC_DIR))/gateway_$$mode.sdc \
	      FLAT_TOP_NETLIST=$(gateway_RESULTS)/6_final.v FLAT_TOP_SPEF=$(gateway_RESULTS)/6_final.spef \
	      FLAT_SLICE_NETLIST=$(bank_slice_RESULTS)/6_final.v FLAT_SLICE_SPEF=$(bank_slice_RESULTS)/6_final.spef \
	      FLAT_REPORT=$(FLAT_DIR)/$$mode.$$corner.txt RUN_LOG_NAME_STEM=flat_$${mode}_$$corner run \
	      > $(FLAT_DIR)/$$mode.$$corner.log 2>&1 || status=1; \
	    grep -h "^flat \|^FAIL\|^Error" $(FLAT_DIR)/$$mode.$$corner.log || { echo "no result for $$mode $$corner"; status=1; }; \
	  done; \
	done; \
	exit $$status

# The flat check must fail on the functional constraints with the clock
# cut to 700 ps.
.PHONY: flat-timing-fault
flat-timing-fault:
	if $(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=slow \
	     FLAT_SDC_DIR=tests/cases/flat FLAT_DIR=$(FLOW_BUILD)/flat-fault; then \
	  echo "FAULT flat timing: FAIL, the check passed at a 700 ps clock"; exit 1; \
	else \
	  echo "FAULT flat timing: PASS, the check failed at a 700 ps clock"; \
	fi

# ---------------------------------------------------------------------
# Cells added by placement and repair
# ---------------------------------------------------------------------

# Each level's finished layout against its synthesized netlist and its
# stage logs, timed on the sign-off extraction of each corner: func at
# every corner, the other modes at the slow and fast corners for hold.
# The top is also timed flat with its slices, as make flat-timing reads
# them. ADDED_FROM names the build that holds the layout and its sign-off
# runs. The slice reads the top's flat sessions where they were made
# first.
# The sessions run in the open timer on sign-off's own database, since
# the router's timer gave another reference register and 18 ps less
# setup slack than sign-off on the same slice at the fast corner.
ADDED_FROM   ?= $(FLOW_BUILD)
ADDED_DIR    := $(FLOW_BUILD)/added
ADDED_RUNS   ?= func.slow func.typical func.fast slices_off.slow slices_off.fast shift.slow shift.fast
ADDED_STAGES := 2_floorplan 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized \
                3_5_place_dp 4_1_cts 5_1_grt 5_2_route 5_3_fillcell 5_4_eco 6_final

.PHONY: added-cells-bank_slice added-cells-gateway
added-cells-bank_slice added-cells-gateway: added-cells-%:
	mkdir -p $(ADDED_DIR)/$*/logs
	rm -f $(ADDED_DIR)/$*/*.tsv
	for run in $(ADDED_RUNS); do \
	  mode=$${run%.*}; corner=$${run#*.}; \
	  case $$corner in slow) spef=SS;; fast) spef=FF;; *) spef=TT;; esac; \
	  $(call flow_make,$*) OPENROAD_EXE=$(shell command -v openroad) LOG_DIR=$(ADDED_DIR)/$*/logs \
	    SLICE_RESULTS=$(ADDED_FROM)/bank_slice/results/asap7/bank_slice/base \
	    RUN_SCRIPT=$(CURDIR)/scripts/flow/added_cells.tcl RUN_LOG_NAME_STEM=$$run \
	    ADDED_MODE=$$mode ADDED_CORNER=$$corner ADDED_STRUCTURE=$$([ $$run = func.fast ] && echo 1 || echo 0) \
	    ADDED_SIGNOFF=$(ADDED_FROM)/signoff/$* ADDED_ODB=$(ADDED_FROM)/signoff/$*/layout/final.odb \
	    ADDED_SPEF=$(ADDED_FROM)/signoff/$*/parasitics/$$spef.spef \
	    ADDED_SDC=$(CURDIR)/constraints/$*_$$mode.sdc ADDED_OUT=$(ADDED_DIR)/$*/$$run.tsv \
	    run > /dev/null 2>&1 & \
	done; \
	$(call flow_make,$*) $(PNR_TOOL_VARS) LOG_DIR=$(ADDED_DIR)/$*/logs \
	  SLICE_RESULTS=$(ADDED_FROM)/bank_slice/results/asap7/bank_slice/base \
	  RUN_SCRIPT=$(CURDIR)/scripts/flow/added_stages.tcl RUN_LOG_NAME_STEM=stages \
	  ADDED_STAGES="$(foreach stage,$(ADDED_STAGES),$(ADDED_FROM)/$*/results/asap7/$*/base/$(stage).odb)" \
	  ADDED_OUT=$(ADDED_DIR)/$*/stages.tsv run > /dev/null 2>&1; \
	if [ $* = gateway ]; then \
	  for run in $(ADDED_RUNS); do \
	    mode=$${run%.*}; corner=$${run#*.}; \
	    [ $$corner = typical ] && continue; \
	    $(call flow_make,$*) $(PNR_TOOL_VARS) LOG_DIR=$(ADDED_DIR)/$*/logs \
	      SLICE_RESULTS=$(ADDED_FROM)/bank_slice/results/asap7/bank_slice/base \
	      RUN_SCRIPT=$(CURDIR)/scripts/flow/added_flat.tcl RUN_LOG_NAME_STEM=flat.$$run \
	      ADDED_CORNER=$$corner FLAT_SDC=$(CURDIR)/constraints/gateway_$$mode.sdc \
	      FLAT_TOP_NETLIST=$(ADDED_FROM)/gateway/results/asap7/gateway/base/6_final.v \
	      FLAT_TOP_SPEF=$(ADDED_FROM)/gateway/results/asap7/gateway/base/6_final.spef \
	      FLAT_SLICE_NETLIST=$(ADDED_FROM)/bank_slice/results/asap7/bank_slice/base/6_final.v \
	      FLAT_SLICE_SPEF=$(ADDED_FROM)/bank_slice/results/asap7/bank_slice/base/6_final.spef \
	      ADDED_OUT=$(ADDED_DIR)/$*/flat.$$run.tsv run > /dev/null 2>&1; \
	  done; \
	fi; \
	wait
	python3 scripts/flow/added_cells.py --level $* --build $(ADDED_FROM) \
	  --tables $(ADDED_DIR)/$* --flat $(ADDED_DIR)/gateway --runs $(ADDED_RUNS) > $(ADDED_DIR)/$*/added_cells.txt
	cat $(ADDED_DIR)/$*/added_cells.txt

# ---------------------------------------------------------------------
# Crosstalk estimate
# ---------------------------------------------------------------------

# A finished level timed on its sign-off extraction in the func mode,
# setup at SS and hold at FF, without and with the delay that switching
# neighbours add, by the layout tool's coupling model. It reports an
# estimate and judges nothing: sign-off has no crosstalk analysis.
# XTALK_FROM names the build that holds the layout and its sign-off run.
XTALK_FROM ?= $(FLOW_BUILD)
XTALK_DIR  := $(FLOW_BUILD)/crosstalk

.PHONY: crosstalk-bank_slice crosstalk-gateway
crosstalk-bank_slice crosstalk-gateway: crosstalk-%:
	mkdir -p $(XTALK_DIR)/$*/logs
	for corner in slow fast; do \
	  case $$corner in slow) spef=SS;; fast) spef=FF;; esac; \
	  $(call flow_make,$*) $(PNR_TOOL_VARS) LOG_DIR=$(XTALK_DIR)/$*/logs \
	    SLICE_RESULTS=$(XTALK_FROM)/bank_slice/results/asap7/bank_slice/base \
	    RUN_SCRIPT=$(CURDIR)/tools/crosstalk.tcl RUN_LOG_NAME_STEM=func.$$corner \
	    XTALK_MODE=func XTALK_CORNER=$$corner XTALK_SIGNOFF=$(XTALK_FROM)/signoff/$* \
	    XTALK_ODB=$(XTALK_FROM)/$*/results/asap7/$*/base/6_final.odb \
	    XTALK_SPEF=$(XTALK_FROM)/signoff/$*/parasitics/$$spef.spef \
	    XTALK_SDC=$(CURDIR)/constraints/$*_func.sdc XTALK_OUT=$(XTALK_DIR)/$*/func.$$corner.tsv \
	    run > /dev/null || exit 1; \
	  grep -q '^end$$' $(XTALK_DIR)/$*/func.$$corner.tsv || exit 1; \
	done
	cat $(XTALK_DIR)/$*/func.slow.tsv $(XTALK_DIR)/$*/func.fast.tsv | grep -v '^end$$'

# The static bound of the same: the open timer reads the sign-off
# extraction with every coupling capacitance grounded at twice its value
# for setup at SS, and at none for hold at FF, as if every neighbour
# switched against or with each victim at the worst moment.
BOUND_DIR := $(FLOW_BUILD)/coupling-bound

.PHONY: coupling-bound-bank_slice coupling-bound-gateway
coupling-bound-bank_slice coupling-bound-gateway: coupling-bound-%:
	mkdir -p $(BOUND_DIR)/$*/logs
	awk '/^\*CAP/ { c = 1; print; next } /^\*(RES|CONN|END)/ { c = 0 } \
	     { if (c && NF == 4) printf "%s %s %s %.6g\n", $$1, $$2, $$3, 2 * $$4; else print }' \
	  $(XTALK_FROM)/signoff/$*/parasitics/SS.spef > $(BOUND_DIR)/$*/SS_coupling_x2.spef
	for run in slow:1:SS_coupling_x2 slow:1:SS fast:0:FF fast:1:FF; do \
	  IFS=: read corner factor spef <<< "$$run"; \
	  case $$spef in SS_coupling_x2) file=$(BOUND_DIR)/$*/$$spef.spef;; *) file=$(XTALK_FROM)/signoff/$*/parasitics/$$spef.spef;; esac; \
	  $(call flow_make,$*) OPENROAD_EXE=$(shell command -v openroad) LOG_DIR=$(BOUND_DIR)/$*/logs \
	    SLICE_RESULTS=$(XTALK_FROM)/bank_slice/results/asap7/bank_slice/base \
	    RUN_SCRIPT=$(CURDIR)/scripts/timing/coupling_bound.tcl RUN_LOG_NAME_STEM=$$corner.$$spef.$$factor \
	    BOUND_CORNER=$$corner BOUND_FACTOR=$$factor BOUND_SIGNOFF=$(XTALK_FROM)/signoff/$* \
	    BOUND_ODB=$(XTALK_FROM)/signoff/$*/layout/final.odb BOUND_SPEF=$$file \
	    BOUND_SDC=$(CURDIR)/constraints/$*_func.sdc BOUND_OUT=$(BOUND_DIR)/$*/$$corner.$$spef.$$factor.tsv \
	    run > /dev/null || exit 1; \
	  grep -q '^end$$' $(BOUND_DIR)/$*/$$corner.$$spef.$$factor.tsv || exit 1; \
	  echo "$$spef $$(head -1 $(BOUND_DIR)/$*/$$corner.$$spef.$$factor.tsv)"; \
	done

# ---------------------------------------------------------------------
# Hand-off constraints
# ---------------------------------------------------------------------

# Each hand-off SDC is read with the hand-off netlist, views and
# parasitics alone, beside the kit's libraries, and must time every port
# as the sign-off SDC and its helper do in the same session: worst setup
# and hold slack within 0.5 ps and the same unconstrained endpoints.
HANDOFF_SDC_LEVELS  ?= $(LEVELS)
HANDOFF_SDC_MODES   ?= func slices_off shift
HANDOFF_SDC_CORNERS ?= SS TT FF
HANDOFF_SDC_FOLDER  ?= build/handoff
HANDOFF_SDC_FILES   ?= $(HANDOFF_SDC_FOLDER)/sdc
HANDOFF_SDC_RUNS    ?= build/signoff
HANDOFF_SDC_DIR     ?= $(FLOW_BUILD)/handoff-sdc
HANDOFF_SDC_JOBS    ?= 4

gateway_HANDOFF_BLOCKS = bank_slice

HANDOFF_SDC_SESSIONS = $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES), \
  $(foreach corner,$(HANDOFF_SDC_CORNERS),$(foreach side,signoff handoff, \
  $(HANDOFF_SDC_DIR)/$(level)/$(mode)/$(corner)/$(side).tsv))))

# $(call port_slack_sdc,LEVEL MODE CORNER SIDE) names the SDC of a session.
port_slack_sdc = $(abspath $(if $(filter signoff,$(word 4,$(1))), \
  constraints/$(word 1,$(1))_$(word 2,$(1)).sdc, \
  $(HANDOFF_SDC_FILES)/$(word 1,$(1))_$(word 2,$(1))_$(word 3,$(1)).sdc))

# One timer session for each level, mode, corner and side, which writes
# LEVEL/MODE/CORNER/SIDE.tsv and its log beside it.
$(HANDOFF_SDC_DIR)/%.tsv:
	@mkdir -p $(@D)
	@echo "port slack $(subst /, ,$*)"
	@$(call flow_make,$(word 1,$(subst /, ,$*))) LOG_DIR=$(abspath $(@D)) \
	  RUN_SCRIPT=$(CURDIR)/scripts/timing/port_slack.tcl RUN_LOG_NAME_STEM=$(notdir $*) \
	  PORT_HANDOFF=$(abspath $(HANDOFF_SDC_FOLDER)) PORT_LEVEL=$(word 1,$(subst /, ,$*)) \
	  PORT_CORNER=$(word 3,$(subst /, ,$*)) PORT_BLOCKS="$($(word 1,$(subst /, ,$*))_HANDOFF_BLOCKS)" \
	  PORT_LIBERTY_COPIES=$(abspath $(HANDOFF_SDC_RUNS))/$(word 1,$(subst /, ,$*))/liberty \
	  PORT_SDC=$(call port_slack_sdc,$(subst /, ,$*)) PORT_REPORT=$(abspath $@) run > /dev/null

.PHONY: check-handoff-sdc handoff-sdc-sessions
handoff-sdc-sessions: $(HANDOFF_SDC_SESSIONS)

check-handoff-sdc:
	rm -rf $(HANDOFF_SDC_DIR)
	$(MAKE) --no-print-directory -k -j $(HANDOFF_SDC_JOBS) handoff-sdc-sessions || true
	python3 scripts/timing/compare_port_slack.py $(HANDOFF_SDC_DIR) --levels $(HANDOFF_SDC_LEVELS) \
	  --modes $(HANDOFF_SDC_MODES) --corners $(HANDOFF_SDC_CORNERS) | tee $(HANDOFF_SDC_DIR)/summary.txt; \
	exit $${PIPESTATUS[0]}

# The check must fail on the top's functional constraints at SS with
# the setup budget of fence_ack dropped, which moves neither the worst
# slack nor the count of unconstrained endpoints.
HANDOFF_SDC_FAULT = $(FLOW_BUILD)/handoff-sdc-fault
HANDOFF_SDC_CASE  = $(HANDOFF_SDC_FILES)/gateway_func_SS.sdc

.PHONY: check-handoff-sdc-fault
check-handoff-sdc-fault:
	rm -rf $(HANDOFF_SDC_FAULT)
	mkdir -p $(HANDOFF_SDC_FAULT)/sdc
	sed -f tests/cases/handoff/fence_ack_setup.sed $(HANDOFF_SDC_CASE) > $(HANDOFF_SDC_FAULT)/sdc/gateway_func_SS.sdc
	! cmp -s $(HANDOFF_SDC_CASE) $(HANDOFF_SDC_FAULT)/sdc/gateway_func_SS.sdc
	if $(MAKE) --no-print-directory check-handoff-sdc HANDOFF_SDC_LEVELS=gateway HANDOFF_SDC_MODES=func \
	     HANDOFF_SDC_CORNERS=SS HANDOFF_SDC_FILES=$(HANDOFF_SDC_FAULT)/sdc \
	     HANDOFF_SDC_DIR=$(HANDOFF_SDC_FAULT)/sessions > $(HANDOFF_SDC_FAULT)/check.log 2>&1; then \
	  echo "FAULT hand-off SDC: FAIL, the check passed without fence_ack's setup budget"; exit 1; \
	fi
	grep -A1 '^level' $(HANDOFF_SDC_FAULT)/check.log
	grep '^FAIL' $(HANDOFF_SDC_FAULT)/check.log
	grep -q '^FAIL gateway func SS: port fence_ack setup ' $(HANDOFF_SDC_FAULT)/check.log \
	  || { echo "FAULT hand-off SDC: FAIL, the check failed but not on fence_ack"; exit 1; }
	echo "FAULT hand-off SDC: PASS, the check failed without fence_ack's setup budget"
