# Binner, the assembled design: the top's own logic and four slices
include = "signoff/binner.limits.toml"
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

# Supply bumps: 40 um apart in a checkerboard of VDD and VSS. Each 16 um pad
# feeds the M9 straps of its own net under it (two for VDD, one for VSS, the
# top's power grid), taken at three points along each strap.
[power]
sources.VDD = [
    ["M9", 7.0, 16.0], ["M9", 7.0, 22.0], ["M9", 7.0, 28.0], ["M9", 17.0, 16.0], ["M9", 17.0, 22.0],
    ["M9", 17.0, 28.0], ["M9", 7.0, 96.0], ["M9", 7.0, 102.0], ["M9", 7.0, 108.0], ["M9", 17.0, 96.0],
    ["M9", 17.0, 102.0], ["M9", 17.0, 108.0], ["M9", 7.0, 176.0], ["M9", 7.0, 182.0], ["M9", 7.0, 188.0],
    ["M9", 17.0, 176.0], ["M9", 17.0, 182.0], ["M9", 17.0, 188.0], ["M9", 47.0, 56.0], ["M9", 47.0, 62.0],
    ["M9", 47.0, 68.0], ["M9", 57.0, 56.0], ["M9", 57.0, 62.0], ["M9", 57.0, 68.0], ["M9", 47.0, 136.0],
    ["M9", 47.0, 142.0], ["M9", 47.0, 148.0], ["M9", 57.0, 136.0], ["M9", 57.0, 142.0], ["M9", 57.0, 148.0],
    ["M9", 47.0, 216.0], ["M9", 47.0, 222.0], ["M9", 47.0, 228.0], ["M9", 57.0, 216.0], ["M9", 57.0, 222.0],
    ["M9", 57.0, 228.0], ["M9", 87.0, 16.0], ["M9", 87.0, 22.0], ["M9", 87.0, 28.0], ["M9", 97.0, 16.0],
    ["M9", 97.0, 22.0], ["M9", 97.0, 28.0], ["M9", 87.0, 96.0], ["M9", 87.0, 102.0], ["M9", 87.0, 108.0],
    ["M9", 97.0, 96.0], ["M9", 97.0, 102.0], ["M9", 97.0, 108.0], ["M9", 87.0, 176.0], ["M9", 87.0, 182.0],
    ["M9", 87.0, 188.0], ["M9", 97.0, 176.0], ["M9", 97.0, 182.0], ["M9", 97.0, 188.0], ["M9", 127.0, 56.0],
    ["M9", 127.0, 62.0], ["M9", 127.0, 68.0], ["M9", 137.0, 56.0], ["M9", 137.0, 62.0], ["M9", 137.0, 68.0],
    ["M9", 127.0, 136.0], ["M9", 127.0, 142.0], ["M9", 127.0, 148.0], ["M9", 137.0, 136.0], ["M9", 137.0, 142.0],
    ["M9", 137.0, 148.0], ["M9", 127.0, 216.0], ["M9", 127.0, 222.0], ["M9", 127.0, 228.0], ["M9", 137.0, 216.0],
    ["M9", 137.0, 222.0], ["M9", 137.0, 228.0], ["M9", 167.0, 16.0], ["M9", 167.0, 22.0], ["M9", 167.0, 28.0],
    ["M9", 177.0, 16.0], ["M9", 177.0, 22.0], ["M9", 177.0, 28.0], ["M9", 167.0, 96.0], ["M9", 167.0, 102.0],
    ["M9", 167.0, 108.0], ["M9", 177.0, 96.0], ["M9", 177.0, 102.0], ["M9", 177.0, 108.0], ["M9", 167.0, 176.0],
    ["M9", 167.0, 182.0], ["M9", 167.0, 188.0], ["M9", 177.0, 176.0], ["M9", 177.0, 182.0], ["M9", 177.0, 188.0],
    ["M9", 207.0, 56.0], ["M9", 207.0, 62.0], ["M9", 207.0, 68.0], ["M9", 217.0, 56.0], ["M9", 217.0, 62.0],
    ["M9", 217.0, 68.0], ["M9", 207.0, 136.0], ["M9", 207.0, 142.0], ["M9", 207.0, 148.0], ["M9", 217.0, 136.0],
    ["M9", 217.0, 142.0], ["M9", 217.0, 148.0], ["M9", 207.0, 216.0], ["M9", 207.0, 222.0], ["M9", 207.0, 228.0],
    ["M9", 217.0, 216.0], ["M9", 217.0, 222.0], ["M9", 217.0, 228.0], ["M9", 247.0, 16.0], ["M9", 247.0, 22.0],
    ["M9", 247.0, 28.0], ["M9", 257.0, 16.0], ["M9", 257.0, 22.0], ["M9", 257.0, 28.0], ["M9", 247.0, 96.0],
    ["M9", 247.0, 102.0], ["M9", 247.0, 108.0], ["M9", 257.0, 96.0], ["M9", 257.0, 102.0], ["M9", 257.0, 108.0],
    ["M9", 247.0, 176.0], ["M9", 247.0, 182.0], ["M9", 247.0, 188.0], ["M9", 257.0, 176.0], ["M9", 257.0, 182.0],
    ["M9", 257.0, 188.0], ["M9", 287.0, 56.0], ["M9", 287.0, 62.0], ["M9", 287.0, 68.0], ["M9", 297.0, 56.0],
    ["M9", 297.0, 62.0], ["M9", 297.0, 68.0], ["M9", 287.0, 136.0], ["M9", 287.0, 142.0], ["M9", 287.0, 148.0],
    ["M9", 297.0, 136.0], ["M9", 297.0, 142.0], ["M9", 297.0, 148.0], ["M9", 287.0, 216.0], ["M9", 287.0, 222.0],
    ["M9", 287.0, 228.0], ["M9", 297.0, 216.0], ["M9", 297.0, 222.0], ["M9", 297.0, 228.0], ["M9", 327.0, 16.0],
    ["M9", 327.0, 22.0], ["M9", 327.0, 28.0], ["M9", 337.0, 16.0], ["M9", 337.0, 22.0], ["M9", 337.0, 28.0],
    ["M9", 327.0, 96.0], ["M9", 327.0, 102.0], ["M9", 327.0, 108.0], ["M9", 337.0, 96.0], ["M9", 337.0, 102.0],
    ["M9", 337.0, 108.0], ["M9", 327.0, 176.0], ["M9", 327.0, 182.0], ["M9", 327.0, 188.0], ["M9", 337.0, 176.0],
    ["M9", 337.0, 182.0], ["M9", 337.0, 188.0],
]
sources.VSS = [
    ["M9", 12.0, 56.0], ["M9", 12.0, 62.0], ["M9", 12.0, 68.0], ["M9", 12.0, 136.0], ["M9", 12.0, 142.0],
    ["M9", 12.0, 148.0], ["M9", 12.0, 216.0], ["M9", 12.0, 222.0], ["M9", 12.0, 228.0], ["M9", 52.0, 16.0],
    ["M9", 52.0, 22.0], ["M9", 52.0, 28.0], ["M9", 52.0, 96.0], ["M9", 52.0, 102.0], ["M9", 52.0, 108.0],
    ["M9", 52.0, 176.0], ["M9", 52.0, 182.0], ["M9", 52.0, 188.0], ["M9", 92.0, 56.0], ["M9", 92.0, 62.0],
    ["M9", 92.0, 68.0], ["M9", 92.0, 136.0], ["M9", 92.0, 142.0], ["M9", 92.0, 148.0], ["M9", 92.0, 216.0],
    ["M9", 92.0, 222.0], ["M9", 92.0, 228.0], ["M9", 132.0, 16.0], ["M9", 132.0, 22.0], ["M9", 132.0, 28.0],
    ["M9", 132.0, 96.0], ["M9", 132.0, 102.0], ["M9", 132.0, 108.0], ["M9", 132.0, 176.0], ["M9", 132.0, 182.0],
    ["M9", 132.0, 188.0], ["M9", 172.0, 56.0], ["M9", 172.0, 62.0], ["M9", 172.0, 68.0], ["M9", 172.0, 136.0],
    ["M9", 172.0, 142.0], ["M9", 172.0, 148.0], ["M9", 172.0, 216.0], ["M9", 172.0, 222.0], ["M9", 172.0, 228.0],
    ["M9", 212.0, 16.0], ["M9", 212.0, 22.0], ["M9", 212.0, 28.0], ["M9", 212.0, 96.0], ["M9", 212.0, 102.0],
    ["M9", 212.0, 108.0], ["M9", 212.0, 176.0], ["M9", 212.0, 182.0], ["M9", 212.0, 188.0], ["M9", 252.0, 56.0],
    ["M9", 252.0, 62.0], ["M9", 252.0, 68.0], ["M9", 252.0, 136.0], ["M9", 252.0, 142.0], ["M9", 252.0, 148.0],
    ["M9", 252.0, 216.0], ["M9", 252.0, 222.0], ["M9", 252.0, 228.0], ["M9", 292.0, 16.0], ["M9", 292.0, 22.0],
    ["M9", 292.0, 28.0], ["M9", 292.0, 96.0], ["M9", 292.0, 102.0], ["M9", 292.0, 108.0], ["M9", 292.0, 176.0],
    ["M9", 292.0, 182.0], ["M9", 292.0, 188.0], ["M9", 332.0, 56.0], ["M9", 332.0, 62.0], ["M9", 332.0, 68.0],
    ["M9", 332.0, 136.0], ["M9", 332.0, 142.0], ["M9", 332.0, 148.0], ["M9", 332.0, 216.0], ["M9", 332.0, 222.0],
    ["M9", 332.0, 228.0],
]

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
