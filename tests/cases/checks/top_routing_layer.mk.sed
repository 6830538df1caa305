# =====================================================================
# top_routing_layer.mk.sed
# Flow settings with the top routed up to M8
# =====================================================================

s/^\(export MAX_ROUTING_LAYER *= *\).*/\1M8/
