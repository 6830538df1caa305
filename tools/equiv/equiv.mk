# =====================================================================
# equiv.mk
# Equivalence of each placed level's netlist against its RTL
# =====================================================================

# Included by checks.mk, after flow.mk and tools.mk.

EQUIV_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))equiv.sh)
EQUIV_WALL_S ?= 900

# Tap cells have no pins and no function.
EQUIV_DROP_CELLS = TAPCELL_*

# ---------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------

# The slice has one clock. Scan is compared in functional mode, with
# the scan outputs taken off both sides, since the RTL ties them low
# and the layout stitches the chains to them.
bank_slice_EQUIV_CLOCKS     = clk
bank_slice_EQUIV_CONSTANTS  = scan_en=0 test_mode=0
bank_slice_EQUIV_SCAN_PORTS = scan_out

# $(call equiv_level,LEVEL) compares the netlist that the flow writes
# from the placed database with the level's RTL, SRAMs at their pins.
define equiv_level
$(1)_EQUIV_NETLIST ?= $$($(1)_RESULTS)/3_place.odb.v
$(1)_EQUIV_DIR     ?= $$(FLOW_BUILD)/$(1)/equiv
$(1)_SLOW_LIBS      = $$(shell $$(call flow_make,$(1)) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')

$$($(1)_RESULTS)/3_place.odb.v: $$($(1)_RESULTS)/3_place.odb
	$$(call flow_make,$(1)) $$(PNR_TOOL_VARS) 3_place.odb.v

.PHONY: equiv-$(1)
equiv-$(1): $$($(1)_EQUIV_NETLIST)
	EQUIV_TOP=$(1) EQUIV_DIR=$$($(1)_EQUIV_DIR) EQUIV_NETLIST=$$(abspath $$($(1)_EQUIV_NETLIST)) \
	  EQUIV_LIBS="$$($(1)_SLOW_LIBS)" EQUIV_CLOCKS="$$($(1)_EQUIV_CLOCKS)" \
	  EQUIV_CONSTANTS="$$($(1)_EQUIV_CONSTANTS)" EQUIV_SCAN_PORTS="$$($(1)_EQUIV_SCAN_PORTS)" \
	  EQUIV_DROP_CELLS="$$(EQUIV_DROP_CELLS)" EQUIV_WALL_S=$$(EQUIV_WALL_S) \
	  GATESYN=$$(GATESYN) EQCHECK=$$(EQCHECK) $$(EQUIV_SCRIPT) $$(abspath $$($(1)_SOURCES))
endef

$(eval $(call equiv_level,bank_slice))
