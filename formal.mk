# =====================================================================
# formal.mk
# Formal proofs on the slice RTL
# =====================================================================

# Included by the Makefile after flow.mk, which sets FLOW_BUILD.

SBY         ?= sby
FORMAL_WORK := $(FLOW_BUILD)/formal

.PHONY: proof-read-store proof-read-store-fault

# The read command store reaches all seven entries, and within 18 cycles
# of reset it is never full in a cycle that keeps its oldest command.
# The bound is the depth that checks in about a minute; an unbounded
# proof by PDR was still open after 20 minutes.
proof-read-store:
	mkdir -p $(FORMAL_WORK)
	$(SBY) -f -d $(FORMAL_WORK)/read_store_bounded scripts/formal/read_store.sby bounded
	$(SBY) -f -d $(FORMAL_WORK)/read_store_full scripts/formal/read_store.sby full

# The same proof with read credits returned one edge sooner than the top
# returns them must fail
proof-read-store-fault:
	mkdir -p $(FORMAL_WORK)
	status=0; \
	$(SBY) -f -d $(FORMAL_WORK)/read_store_early_credit scripts/formal/read_store.sby early_credit || status=$$?; \
	test $$status -eq 2 && grep -q 'DONE (FAIL' $(FORMAL_WORK)/read_store_early_credit/logfile.txt
