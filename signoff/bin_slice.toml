# Binning slice, hardened once and placed four times in the binner
include = "signoff/bin_slice.limits.toml"
design = "designs/bin_slice.json"
patience = 2

[files]
synth = "build/bin_slice/synth.v"
def = "build/bin_slice/final.def"
gds = "build/bin_slice/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/macro_trace_pkg.sv", "tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.v"]

# The top's macros are simulated where the slice is tested, in the top's bench
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/bin_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bin_slice_shift.sdc"]

# Port budgets of the slice: every boundary signal is registered on both
# sides, and the top takes 55% of the period for its wire to the farthest slice
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.489]
output_ns = [0.0, 0.489]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the three chains are put in by the layout flow after the floorplan"
