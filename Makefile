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
-include model/murphi/model.mk

# ---------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------

# Lock, design files, the testbench on the RTL and its mutants, at both
# levels.
FUNCTION_CHECKS ?= lock,design,bench,mutants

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
