# Binner, the assembled design: the top's own logic and four slices
include = ["signoff/binner.limits.toml", "signoff/binner_bumps.toml"]
design = "designs/binner.json"
patience = 3
# ctrl_clk is clk divided by two, delivered in phase with every second edge
related_clocks = [["clk", "ctrl_clk"]]

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# The layout takes a copy of the slice's abstract whose pins can be reached
# from outside (flow/top_slice_lef.py), cut to the slice's own shapes.
[[macro]]
name = "bin_slice"
lef = "build/top/bin_slice.lef"
gds = "build/bin_slice/final.gds"
lib = { slow = "build/bin_slice/views/bin_slice_slow.lib", fast = "build/bin_slice/views/bin_slice_fast.lib", typical = "build/bin_slice/views/bin_slice_typical.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/macro_trace_pkg.sv", "tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.v"]

# Supply bumps: the points come from the bump rule and the top's M9 straps
# (scripts/bump_points.py), rebuilt with the layout and compared below.
[[rebuilt]]
committed = "signoff/binner_bumps.toml"
built = "build/top/bumps.toml"

# The macro placements of the integration notes, from the final databases
[[rebuilt]]
committed = "doc/generated/macros.csv"
built = "build/handoff/macros.csv"

[[mode]]
name = "func"
sdc = ["constraints/binner_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/binner_shift.sdc"]

# Clocks, resets and test ports in functional mode: the budget of the
# primitive link, the tightest of the die's edges
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "each reset pin is sampled by the three plain flops of its own reset synchronizer"


[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the four top chains are put in by the layout flow after the floorplan"

# Outputs that the protocol fixes: single 64-byte beats (length 0, size 6,
# incremental burst, last always set) at 64-byte aligned addresses, and
# register responses that are always OKAY
[[allow]]
what = "constant_output"
names = ["m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_wlast", "m_axi_awaddr[0]", "m_axi_awaddr[1]",
         "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]", "s_axil_bresp", "s_axil_rresp"]
reason = "fixed by the AXI4 use of the write master and the AXI4-Lite register map"

# Registers are 32-bit words, so the two low address bits are not decoded.
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "word-aligned register addresses"
