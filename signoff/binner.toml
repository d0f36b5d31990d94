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

[[macro]]
name = "bin_slice"
lef = "build/bin_slice/views/bin_slice.lef"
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

[[crossing]]
scheme = "other"
from = ["rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer flops are scan flops of a chain, and the reset pins are held"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the four top chains are put in by the layout flow after the floorplan"
