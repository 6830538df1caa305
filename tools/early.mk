# =====================================================================
# early.mk
# Synthesis of a top with its partitions as black boxes
# =====================================================================

# Included by checks.mk, after tools.mk.

# $(call early_synth_vars,MODULES) runs the synthesis script with each
# module of MODULES kept as an instance with the ports of its RTL.
early_synth_vars = $(SYNTH_TOOL_VARS) SYNTH_BLACKBOXES="$(1)"

# The synthesis log's summary line: cells, registers and the clock
# against its estimate of the layout.
EARLY_SYNTH_SUMMARY = FLOW-040
