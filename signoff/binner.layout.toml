# Binner: the layout, its macros, crossings, inserted scan and allowed
# outputs, the same for both grades. Each grade's configuration includes this
# file with its own limits, core period and slice report.
# ctrl_clk is clk divided by two, delivered in phase with every second edge
related_clocks = [["clk", "ctrl_clk"]]

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/queue_trace_pkg.sv", "tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/macro_trace_pkg.sv", "tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/head_trace_pkg.sv", "tb/macros/fakeram7_256x34.v"]

# Supply bumps: the points come from the bump rule and the top's M9 straps
# (scripts/bump_points.py), rebuilt with the layout and compared below.
[[rebuilt]]
committed = "signoff/binner_bumps.toml"
built = "build/top/bumps.toml"

# The macro placements of the integration notes, from the final databases
[[rebuilt]]
committed = "doc/generated/macros.csv"
built = "build/handoff/macros.csv"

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
