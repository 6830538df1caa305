# =====================================================================
# formal.mk
# Formal proofs on the slice RTL
# =====================================================================

# Included by the Makefile after flow.mk, which sets FLOW_BUILD.

SBY         ?= sby
FORMAL_WORK := $(FLOW_BUILD)/formal

.PHONY: proof-read-store proof-read-store-fault

# The read command store reaches all seven entries and is never full in
# a cycle that keeps its oldest command. The bounded task covers the
# first 18 cycles after reset, and the prove task covers every cycle by
# k-induction over 24 steps, with the harness's invariants on the ring
# shapes, the read credits and BIST proven alongside. A timeout fails
# the target.
proof-read-store:
	mkdir -p $(FORMAL_WORK)
	$(SBY) -f -d $(FORMAL_WORK)/read_store_bounded scripts/formal/read_store.sby bounded
	$(SBY) -f -d $(FORMAL_WORK)/read_store_full scripts/formal/read_store.sby full
	$(SBY) -f -d $(FORMAL_WORK)/read_store_prove scripts/formal/read_store.sby prove

# Both the bounded and the unbounded proof must find a full store that
# keeps its oldest command once read credits return one edge sooner than
# the top returns them
proof-read-store-fault:
	mkdir -p $(FORMAL_WORK)
	for task in early_credit prove_early_credit; do \
	  log=$(FORMAL_WORK)/read_store_$$task/logfile.txt; \
	  status=0; \
	  $(SBY) -f -d $(FORMAL_WORK)/read_store_$$task scripts/formal/read_store.sby $$task || status=$$?; \
	  test $$status -eq 2 || exit 1; \
	  grep -q 'DONE (FAIL' $$log || exit 1; \
	  grep -q 'failed assertion read_store_proof.full_passes_oldest' $$log || exit 1; \
	done
