# =====================================================================
# Makefile
# Build, check and sign off the scratchpad gateway
# =====================================================================

SHELL  := /bin/bash
LEVELS := bank_slice gateway

.PHONY: all ci ci-slice ci-top bench model signoff
all: ci

include tools/tools.mk
include flow/flow.mk
include checks.mk
include sims.mk
include formal.mk
-include model/murphi/model.mk

# ---------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------

# Lock, design files, the testbench on the RTL, its mutants and its
# coverage, at both levels.
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only $(FUNCTION_CHECKS) -j 4 \
	    --out build/signoff-ci/$$level-function || exit 1; \
	done

# ---------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------

# The slice through placement with its gate, equivalence, floorplan and
# scan checks, each check seen to fail on a bad input, and sign-off's
# early checks on the placed slice.
ci-slice:
	$(MAKE) place-bank_slice
	$(MAKE) gate-bank_slice equiv-bank_slice check-floorplan-bank_slice
	$(MAKE) check-faults-bank_slice
	$(MAKE) early-bank_slice

# The top's constraints on its synthesized netlist, with the slices as
# black boxes, since CI does not route the slice for its views.
ci-top:
	$(MAKE) early-gateway

# What .ci/run calls on every landing. The three groups share no files,
# so they run side by side.
ci:
	$(MAKE) -j 3 bench ci-slice ci-top

# ---------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------

# GDS, LEF, Liberty by corner, netlist and SPEF of both levels, the SDC by
# mode, the UPF, the pin order and the drop reports of the last sign-off.
HANDOFF := build/handoff

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),gds-$(level) abstract-$(level) pins-$(level))
	mkdir -p $(addprefix $(HANDOFF)/,gds lef lib netlist spef sdc upf reports)
	for level in $(LEVELS); do \
	  results=build/$$level/results/asap7/$$level/base; \
	  reports=build/$$level/reports/asap7/$$level/base; \
	  cp $$results/6_final.gds $(HANDOFF)/gds/$$level.gds; \
	  cp $$results/$$level.lef $(HANDOFF)/lef/; \
	  cp $$results/$${level}_slow.lib $$results/$${level}_typical.lib $$results/$${level}_fast.lib $(HANDOFF)/lib/; \
	  cp $$results/6_final.v $(HANDOFF)/netlist/$$level.v; \
	  cp $$results/6_final.spef $(HANDOFF)/spef/$$level.spef; \
	  cp $$reports/pin_order.csv $(HANDOFF)/reports/$${level}_pin_order.csv; \
	  if [ -d build/signoff/$$level/ir ]; then \
	    cp -r build/signoff/$$level/ir $(HANDOFF)/reports/$${level}_ir; \
	  fi; \
	done
	cp constraints/*.sdc $(HANDOFF)/sdc/
	cp upf/gateway.upf $(HANDOFF)/upf/
	cp signoff/gateway_bumps.toml $(HANDOFF)/reports/gateway_bumps.toml

# ---------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------

# Every level from a clean checkout to GDS, the top's bump feed points
# written again from its routed grid (signoff/gateway_bumps.toml, which
# git then shows if they moved), the sign-off command on each, the
# hand-off views with the drop reports of those runs, then the project's
# own checks. A failure of one step does not stop the
# others, and the target fails at the end if any failed.
OWN_CHECKS := reset-x-rtl power-x-rtl scan-mode-rtl reset-x-netlist-bank_slice \
              reset-x-netlist-gateway scan-shift-bank_slice scan-shift-gateway \
              power-x-netlist vt-mix-bank_slice vt-mix-gateway check-floorplan-bank_slice \
              check-floorplan-gateway check-faults sim-faults flat-timing flat-timing-fault model

signoff: $(foreach level,$(LEVELS),gds-$(level) abstract-$(level) pins-$(level)) sources-gateway
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j 4 || status=1; \
	done; \
	$(MAKE) --no-print-directory handoff || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	exit $$status
