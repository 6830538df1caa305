# =====================================================================
# bank_slice.toml
# Sign-off configuration of the bank slice
# =====================================================================

include = "signoff/bank_slice.limits.toml"
design  = "designs/bank_slice.json"

[files]
synth = "build/bank_slice/results/asap7/bank_slice/base/1_2_yosys.v"
def   = "build/bank_slice/results/asap7/bank_slice/base/6_final.def"
gds   = "build/bank_slice/results/asap7/bank_slice/base/6_final.gds"

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bank_slice_func.sdc"]

[[mode]]
name = "slices_off"
sdc  = ["constraints/bank_slice_slices_off.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bank_slice_shift.sdc"]

# ---------------------------------------------------------------------
# Port budgets, from the gateway's
# ---------------------------------------------------------------------

# Core requests: 400 ps outside and 80 ps of the top's buffer and wire
[[timing.port]]
name     = ["core_we", "core_addr", "core_wdata", "core_be"]
input_ns = [0.0, 0.48]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

# Core valid: also the top's valid gate
[[timing.port]]
name     = ["core_valid"]
input_ns = [0.0, 0.51]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

# Core responses: 400 ps outside, the clamp, the top's buffer and wire
[[timing.port]]
name      = ["core_ready", "core_rsp_valid", "core_rdata"]
output_ns = [0.0, 0.51]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Gateway side: the slice keeps 300 ps of an input
[[timing.port]]
name     = ["gw_axi_*", "gw_rsp_*", "gw_rd_*", "gw_rq_pop", "gw_epoch", "bist_start"]
input_ns = [0.0, 0.67]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

# Gateway side: the slice keeps 150 ps of an output
[[timing.port]]
name      = ["gw_rq_valid", "gw_rq_data", "gw_credit", "gw_epoch_seen", "gw_core_busy", "gw_idle", "bist_done", "bist_fail"]
output_ns = [0.0, 0.82]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Slice reset from its register beside the pin
[[timing.port]]
name     = ["rst_n"]
input_ns = [0.0, 0.17]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

# Scan: the gateway's 4 ns, its scan wire and the clamp, cut outside shift
[[timing.port]]
name      = ["scan_in", "scan_out"]
input_ns  = [0.0, 4.4]
output_ns = [0.0, 4.43]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Clock and test controls
[[timing.port]]
name    = ["clk", "scan_en", "test_mode"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------

[power]
workload = "test=workload"
# The SRAM view has no power figures. Each bank counts at 3.0 mW, its
# figure when accessed every cycle, above the workload's access rate, so
# power and drop are estimates.
macro_mw.fakeram_256x64 = 3.0

# ---------------------------------------------------------------------
# Committed views
# ---------------------------------------------------------------------

# The small text views of the hand-off, as built before this run. The
# manifest and the drop reports in views/ are left out, because the
# manifest names the commit and the drop reports come from this run.
[[rebuilt]]
committed = "views/bank_slice/bank_slice.lef"
built     = "build/views/bank_slice/bank_slice.lef"

[[rebuilt]]
committed = "views/bank_slice/bank_slice_*.lib"
built     = "build/views/bank_slice/bank_slice_*.lib"

[[rebuilt]]
committed = "views/bank_slice/pin_order.csv"
built     = "build/views/bank_slice/pin_order.csv"

[[rebuilt]]
committed = "views/bank_slice/grid_*.csv"
built     = "build/views/bank_slice/grid_*.csv"

[[rebuilt]]
committed = "views/bank_slice/supply_pins.csv"
built     = "build/views/bank_slice/supply_pins.csv"
