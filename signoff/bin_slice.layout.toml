# Binning slice: the layout, its macros and inserted scan, the same for both
# grades. Each grade's configuration includes this file with its own
# limits, core period and port budgets.
[files]
synth = "build/bin_slice/synth.v"
def = "build/bin_slice/final.def"
gds = "build/bin_slice/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/macro_trace_pkg.sv", "tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/head_trace_pkg.sv", "tb/macros/fakeram7_256x34.v"]

# The top's macros are simulated where the slice is tested, in the top's bench
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/queue_trace_pkg.sv", "tb/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the three chains are put in by the layout flow after the floorplan"
