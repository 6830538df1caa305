# =====================================================================
# Makefile
# Build, check and sign off the scratchpad gateway
# =====================================================================

SHELL  := /bin/bash
LEVELS := bank_slice gateway

.PHONY: all ci ci-slice ci-top bench model signoff release own-tools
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

# GDS, routed DEF, LEF, Liberty by corner, netlists and the one SPEF
# per level that sign-off extracted, of both levels, the SDC by mode and
# corner, the UPF, the pin order, grid and supply reports, the drop
# reports of the last sign-off runs and a manifest. A missing file of a
# sign-off run fails the target, and so does a top GDS without the eight
# slices drawn in it, which the flow's stream merges from the slice's
# own GDS.
#
# The kit has one set of RC rules, so sign-off writes the same
# extraction for every corner. The target fails where the corners' SPEF
# differ in more than their *DATE line, since one file would then not
# serve them all. The GDS is written again without timestamps and the
# SPEF with an empty *DATE, so that a rebuild of the same layout gives
# the same checksums.
HANDOFF      := build/handoff
SIGNOFF_RUNS := build/signoff
HANDOFF_VIEWS = $(foreach level,$(LEVELS),gds-$(level) views-$(level))
BUMP_LEVELS   = $(foreach level,$(LEVELS),$(if $($(level)_GRID_SOURCES),$(level)))

.PHONY: handoff views
handoff: $(HANDOFF_VIEWS)
	rm -rf $(HANDOFF)
	mkdir -p $(addprefix $(HANDOFF)/,gds def lef lib netlist spef sdc upf reports)
	set -e; \
	for level in $(LEVELS); do \
	  results=build/$$level/results/asap7/$$level/base; \
	  views=$(VIEWS_BUILD)/$$level; \
	  run=$(SIGNOFF_RUNS)/$$level; \
	  klayout -b -r scripts/flow/gds_copy.py -rd source=$$results/6_final.gds -rd target=$(HANDOFF)/gds/$$level.gds; \
	  cp $$results/6_final.def $(HANDOFF)/def/$$level.def; \
	  cp $$views/$$level.lef $(HANDOFF)/lef/; \
	  cp $$views/$${level}_slow.lib $$views/$${level}_typical.lib $$views/$${level}_fast.lib $(HANDOFF)/lib/; \
	  cp $$results/6_final.v $(HANDOFF)/netlist/$$level.v; \
	  cp $$views/$${level}_pg.v $(HANDOFF)/netlist/; \
	  corners=$$(find $$run/timing -mindepth 2 -maxdepth 2 -type d -printf '%f\n' 2>/dev/null | sort -u); \
	  test -n "$$corners" || { echo "no timed corner in $$run"; exit 1; }; \
	  first=; \
	  for corner in $$corners; do \
	    spef=$$run/parasitics/$$corner.spef; \
	    test -f $$spef || { echo "no $$spef"; exit 1; }; \
	    first=$${first:-$$spef}; \
	    cmp -s <(sed '0,/^\*DATE /{/^\*DATE /d}' $$first) <(sed '0,/^\*DATE /{/^\*DATE /d}' $$spef) \
	      || { echo "$$spef is another extraction than $$first, so one SPEF does not serve every corner"; exit 1; }; \
	  done; \
	  sed '0,/^\*DATE /s/^\*DATE .*/*DATE ""/' $$first > $(HANDOFF)/spef/$$level.spef; \
	  reports="pin_order grid_straps grid_vias supply_pins"; \
	  case " $(BUMP_LEVELS) " in *" $$level "*) reports="$$reports bump_map" ;; esac; \
	  for report in $$reports; do \
	    cp $$views/$$report.csv $(HANDOFF)/reports/$${level}_$$report.csv; \
	  done; \
	  python3 scripts/flow/drop_report.py $$run signoff/$$level.toml $(HANDOFF)/reports/$${level}_drop.txt; \
	done
	klayout -b -r scripts/flow/gds_blocks.py -rd gds=$(HANDOFF)/gds/gateway.gds -rd cell=bank_slice -rd count=8
	$(MAKE) --no-print-directory handoff-sdc
	cp upf/gateway.upf $(HANDOFF)/upf/
	cp signoff/gateway_bumps.toml $(HANDOFF)/reports/gateway_bumps.toml
	python3 scripts/flow/manifest.py $(HANDOFF) $(SIGNOFF_RUNS) $(LEVELS)
	cat $(HANDOFF)/MANIFEST.txt

# One SDC for each level, mode and timed corner, with the files that
# the mode sources written in place and each port budget counting from
# the register clock pin that the level's sign-off run picked there, so
# that the SDC reads without the sign-off command's helper.
SDC_MODES := func slices_off shift

.PHONY: handoff-sdc
handoff-sdc:
	mkdir -p $(HANDOFF)/sdc
	rm -f $(HANDOFF)/sdc/*.sdc
	set -e; \
	for level in $(LEVELS); do \
	  for mode in $(SDC_MODES); do \
	    tclsh scripts/flow/handoff_sdc.tcl constraints $(SIGNOFF_RUNS)/$$level $$level $$mode $(HANDOFF)/sdc; \
	  done; \
	done

# The small text views are committed in views/, and the sign-off
# configurations hold the built ones to them under [[rebuilt]]. The
# top's Liberty (about 14 MB a corner) goes by checksum in the manifest.
COMMITTED_LIB_LEVELS := bank_slice

views: handoff
	for level in $(LEVELS); do \
	  mkdir -p views/$$level; \
	  cp $(HANDOFF)/lef/$$level.lef views/$$level/; \
	  case " $(COMMITTED_LIB_LEVELS) " in *" $$level "*) cp $(HANDOFF)/lib/$${level}_*.lib views/$$level/ ;; esac; \
	  for report in $(HANDOFF)/reports/$${level}_*.csv $(HANDOFF)/reports/$${level}_drop.txt; do \
	    cp $$report views/$$level/$$(basename $$report | sed "s/^$${level}_//"); \
	  done; \
	done
	cp $(HANDOFF)/MANIFEST.txt views/

# ---------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------

# Every level from a clean checkout to GDS, the top's bump feed points
# written again from its routed grid (signoff/gateway_bumps.toml, which
# git then shows if they moved), the pin order, grid and supply reports
# that the configurations hold to views/, the sign-off command on each,
# the hand-off views with the drop reports of those runs, then the
# project's own checks. A failure of one step does not stop the
# others, and the target fails at the end if any failed.
OWN_CHECKS := reset-x-rtl power-x-rtl scan-mode-rtl reset-x-netlist-bank_slice \
              reset-x-netlist-gateway scan-shift-bank_slice scan-shift-gateway \
              power-x-netlist vt-mix-bank_slice vt-mix-gateway check-floorplan-bank_slice \
              check-floorplan-gateway check-faults sim-faults flat-timing flat-timing-fault \
              check-handoff-sdc check-handoff-sdc-fault model

# Programs of the own checks beyond the machine's tools, each with the
# Debian package that holds it. They are installed, or reported
# missing, before the rebuild starts, since the own checks run hours
# after it.
OWN_CHECK_TOOLS := rumur=rumur

own-tools:
	scripts/own_tools.sh $(OWN_CHECK_TOOLS)

SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 4

signoff: own-tools sources-gateway $(HANDOFF_VIEWS)
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory handoff || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	exit $$status

# The release: the same rebuild, runs and checks, with the sign-off
# command held to its release bars at every level. It runs alone on the
# machine, so the sign-off command gets eight cores: on four, the top's
# three constraint audits (about 70 minutes each, one core each) waited
# for one another behind the other checks.
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8
