# Bank slice: limits of the specification
# Eight identical copies sit on the switched rail VDD_SW under the gateway top.

kind = "block"
kit  = "asap7"

# Ceiling at twice the planned 22,000 cells of one slice
cells = 44000

[limits]
# Static drop of 3% at 1.25 times the peak workload is 2.4% at the workload.
# The slice holds 0.4% of that and the top 2.0%, since the two drops add.
ir_drop_pct = 0.4

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Core clock
[[timing.clock]]
name           = "clk"
modes          = ["func", "slices_off"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]
