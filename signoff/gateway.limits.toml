# Gateway top: limits of the specification
# The eight bank slices are hardened blocks and count in their own limits.

kind = "block"
kit  = "asap7"

# Ceiling at twice the planned 19,000 cells of the top's own logic
cells = 38000

[limits]
# Static drop of 3% at 1.25 times the peak workload is 2.4% at the workload.
# The top holds 2.0% of that and each slice 0.4%, since the two drops add.
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
# Longest bound on a crossing between clk and apb_clk or from an asynchronous input
max_delay_ns = 1.0

# Core clock
[[timing.clock]]
name           = "clk"
modes          = ["func", "slices_off"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

# APB clock, asynchronous to clk
[[timing.clock]]
name           = "apb_clk"
modes          = ["func", "slices_off", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# AXI slave from the group interconnect, far neighbour
[[timing.port]]
name      = "s_axi_*"
modes     = ["func", "slices_off"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Response stream, far neighbour
[[timing.port]]
name      = "rsp_*"
modes     = ["func", "slices_off"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Core bank ports from the cluster crossbar
[[timing.port]]
name      = "core_*"
modes     = ["func", "slices_off"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Fence pair, from the cluster like the core ports
[[timing.port]]
name      = "fence_*"
modes     = ["func", "slices_off"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# APB on its own clock
[[timing.port]]
name      = "apb_p*"
modes     = ["func", "slices_off"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Throughput, from the bench's FIGURE lines
[[goal]]
figure = "bench_loaded_write_beats_per_16_cycles"
min    = 12

[[goal]]
figure = "bench_duplex_write_beats_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_duplex_read_beats_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_response_beats_per_cycle"
min    = 1.0

# Latency without conflict, from the bench's FIGURE lines
[[goal]]
figure = "bench_core_read_latency_cycles"
max    = 5

[[goal]]
figure = "bench_remote_read_latency_cycles"
max    = 8

# Outline at about 52% utilization. The routed content is the top's own
# cells and taps (6,915 um2) and eight slices of cells, taps and four SRAMs
# (5,143 um2 each), 48,059 um2 in all; at 52% that asks for a core of
# 92,421 um2, and the die adds the margin around its core (713 um2). The
# floor stands at 56%, so that the outline stays about 52% and is not packed.
[[goal]]
figure = "die_area_um2"
min    = 86500
max    = 93200
