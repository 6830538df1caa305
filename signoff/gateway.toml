# =====================================================================
# gateway.toml
# Sign-off configuration of the gateway top
# =====================================================================

include = ["signoff/gateway.limits.toml", "signoff/gateway_bumps.toml"]
design  = "designs/gateway.json"

# The flat top holds about 160,000 cells, so every tool gets twice its
# usual time.
patience = 2

[files]
synth = "build/gateway/results/asap7/gateway/base/1_2_yosys.v"
def   = "build/gateway/results/asap7/gateway/base/6_final.def"
gds   = "build/gateway/results/asap7/gateway/base/6_final.gds"

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gateway_func.sdc"]

[[mode]]
name = "slices_off"
sdc  = ["constraints/gateway_slices_off.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gateway_shift.sdc"]

# ---------------------------------------------------------------------
# Port budgets beyond the specification's
# ---------------------------------------------------------------------

# Functional ports keep their budgets in ps while the clocks shift
[[timing.port]]
name      = ["s_axi_*", "rsp_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["core_*", "fence_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["apb_p*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# The tester's share of the 10 ns shift period, on the scan ports in
# every mode and on the resets that it drives in test mode
[[timing.port]]
name      = ["scan_in", "scan_out"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name     = ["rst_n", "apb_rst_n"]
modes    = ["shift"]
input_ns = [0.0, 4.0]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

# Clocks, asynchronous inputs, the rail request and the test controls
[[timing.port]]
name    = ["clk", "apb_clk", "rst_n", "apb_rst_n", "pwr_sw_good", "pwr_sw_off_req", "scan_en", "test_mode"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ---------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["pwr_sw_good"]
reason = "power-good from the board regulator, asynchronous to both clocks"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "apb_rst_n"]
modes  = ["func", "slices_off"]
reason = "each reset is synchronized to its own clock, apb_rst_n also to clk for the command bridge, and in test mode the pin only asserts the reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request$*"]
reason = "APB command request of the four-phase handshake into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.acknowledge$*", "u_bridge.bridge_ready$*"]
reason = "acknowledge and ready of the handshake back into apb_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_write*", "u_apb.request_index*", "u_apb.request_data*"]
reason = "command held from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.snapshot*", "u_bridge.refused*"]
reason = "status snapshot and refusal, held while the acknowledge is high"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_slice_*.scan_in"]
modes  = ["func", "slices_off"]
reason = "outside shift the slices' scan inputs are deselected by scan_en = 0 inside each slice, which the slice's view does not show"


# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "bank_slice"
lef  = "build/bank_slice/results/asap7/bank_slice/base/bank_slice.lef"
gds  = "build/bank_slice/results/asap7/bank_slice/base/6_final.gds"
lib  = { slow = "build/bank_slice/results/asap7/bank_slice/base/bank_slice_slow.lib", typical = "build/bank_slice/results/asap7/bank_slice/base/bank_slice_typical.lib", fast = "build/bank_slice/results/asap7/bank_slice/base/bank_slice_fast.lib" }

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains stitched after global placement"

# ---------------------------------------------------------------------
# Allowed by the specification
# ---------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pprot"]
reason = "the Interface Reference accepts any protection value and reads none"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pstrb[2]", "apb_pstrb[3]",
          "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
          "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-addressed and no register has a bit in the upper half-word"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_awaddr[2]", "s_axi_awaddr[3]", "s_axi_awaddr[4]", "s_axi_awaddr[5]",
          "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_araddr[2]", "s_axi_araddr[3]", "s_axi_araddr[4]", "s_axi_araddr[5]"]
reason = "every beat is a whole 64-byte line, so the byte offset of a burst address is ignored"

[[allow]]
what   = "constant_output"
names  = ["s_axi_rresp[0]"]
reason = "a read beat is answered OKAY or SLVERR only, so bit 0 of the response is always 0"

# ---------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------

[power]
workload = "test=workload"
# The SRAMs sit inside the slices, whose power comes from their own
# sign-off run, where each bank counts at 3.0 mW.

# ---------------------------------------------------------------------
# Committed views
# ---------------------------------------------------------------------

# The small text views of the hand-off, as built before this run. The
# manifest and the drop reports in views/ are left out, because the
# manifest names the commit and the drop reports come from this run.
[[rebuilt]]
committed = "views/gateway/gateway.lef"
built     = "build/views/gateway/gateway.lef"

[[rebuilt]]
committed = "views/gateway/pin_order.csv"
built     = "build/views/gateway/pin_order.csv"

[[rebuilt]]
committed = "views/gateway/grid_*.csv"
built     = "build/views/gateway/grid_*.csv"

[[rebuilt]]
committed = "views/gateway/supply_pins.csv"
built     = "build/views/gateway/supply_pins.csv"

[[rebuilt]]
committed = "views/gateway/bump_map.csv"
built     = "build/views/gateway/bump_map.csv"

# ---------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------

# Isolation and the core handshake, in the power cycle of the RTL
[[fault]]
name    = "clamp_removed"
patch   = "tests/faults/clamp_removed.patch"
command = "make power-x-rtl"
says    = "outputs core_rsp_valid unknown at"

[[fault]]
name    = "core_valid_ungated"
patch   = "tests/faults/core_valid_ungated.patch"
command = "make power-x-rtl"
says    = "slice takes a request without core_ready"

# The crossings need only the netlist, so the patched top is synthesized
# and its unplaced DEF stands in for the routed one.
[[fault]]
name  = "power_good_one_stage"
patch = "tests/faults/power_good_one_stage.patch"
build = "make unplaced-gateway && rm -f build/gateway/results/asap7/gateway/base/6_final.def && cp build/checks/faults/gateway/unplaced.def build/gateway/results/asap7/gateway/base/6_final.def"
fails = "crossings:synchroniser/pwr_sw_good"

# Scan chains of the routed top and slice
[[fault]]
name    = "chain_into_slice"
build   = "sed -i -f tests/faults/chain_into_slice.v.sed build/gateway/results/asap7/gateway/base/6_final.v && grep -q -F '.SI(\\g_lane[0].u_clamp_north.data_in[0] )' build/gateway/results/asap7/gateway/base/6_final.v"
command = "make scan-shift-gateway"
says    = "is cut at net scan_in[0]"
needs   = ["build/gateway/results/asap7/gateway/base/6_final.v",
           "build/bank_slice/results/asap7/bank_slice/base/6_final.v"]

# Drop on VDD with one of its five bumps on the wrong rail. The power
# and drop runs take about 16 minutes, so only the release run plants it.
[[fault]]
name    = "bump_wrong_rail"
patch   = "tests/faults/bump_wrong_rail.patch"
fails   = "ir:drop/VDD"
release = true
