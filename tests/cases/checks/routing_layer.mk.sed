# =====================================================================
# routing_layer.mk.sed
# Flow settings with the slice routed up to M7
# =====================================================================

s/^\(export MAX_ROUTING_LAYER *= *\).*/\1M7/
