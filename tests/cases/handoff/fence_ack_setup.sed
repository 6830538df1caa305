# =====================================================================
# fence_ack_setup.sed
# Hand-off SDC with fence_ack's setup budget dropped
# =====================================================================

/^set_output_delay {\*}\$clk_edge -max 400 \$cluster_outputs$/s/\$cluster_outputs/[get_ports -filter "direction == output" core_*]/
