# Binner, release 1.2: release 1.1's top with the init-done interrupt put in
# by a functional ECO (eco/). The same limits as the binner's; the patched
# copy of the sources under build/eco/src, made by 'make eco-src'.
include = ["signoff/binner.limits.toml", "signoff/binner_bumps.toml"]
design = "designs/binner_eco.json"
patience = 3
# ctrl_clk is clk divided by two, delivered in phase with every second edge
related_clocks = [["clk", "ctrl_clk"]]

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# The ECO starts from release 1.1's final top, as make rebuilds it. Ports,
# pins, the outline, every placed cell, the clock tree and the supply mesh
# on M8 and M9 stay as they were, but for the exceptions below.
[frozen]
start = "build/top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = [
    # placement: the gates that only the old inputs of the interrupt register
    # and of read data bit 3 read, which their new cones replace
    "_25059_", "_25060_", "_25061_", "_25062_", "_25063_", "_25064_", "_37210_", "_37211_",
    # clock_tree: the four new flops, each a sink of its sibling's leaf
    "u_frame_control.clear_seen[3]$_DFF_P_", "u_frame_control.init_done$_DFF_P_",
    "u_reg_block.irq_enable[3]$_DFFE_PP_", "u_reg_block.status_clear[3]$_DFF_P_",
]
reason = "the dead gates of the two changed registers' old input cones are swept, and the four new flops of the patch join the clock tree"

# The ECO's own targets, from the patched synthesis as eco/eco_cones.py reads
# it (build/eco/cones.log): the cones hold 72 gates and 4 new flops, 8 gates
# of the frozen netlist die with the old cones, and at most 97 nets of the
# frozen design change their pins. A rerouted net is a new one (76), a
# removed one (8), one whose pins change (97 at most), or a neighbour that
# the router moves to make room, allowed at one for every four of those 97.
[[goal]]
figure = "cells_added"
max = 76

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 205

# The layout takes a copy of the slice's abstract whose pins can be reached
# from outside (flow/top_slice_lef.py), cut to the slice's own shapes.
[[macro]]
name = "bin_slice"
lef = "build/top/bin_slice.lef"
gds = "build/bin_slice/final.gds"
lib = { slow = "build/bin_slice/views/bin_slice_slow.lib", fast = "build/bin_slice/views/bin_slice_fast.lib", typical = "build/bin_slice/views/bin_slice_typical.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/tb/macros/macro_trace_pkg.sv", "build/eco/src/tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["build/eco/src/tb/macros/fakeram7_256x34.v"]

# Supply bumps: the points come from the bump rule and the top's M9 straps
# (scripts/bump_points.py), rebuilt with the layout and compared below.
[[rebuilt]]
committed = "signoff/binner_bumps.toml"
built = "build/top/bumps.toml"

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
reason = "scan flops and the four top chains are put in by the layout flow after the floorplan, and the ECO's new flops join those chains"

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
