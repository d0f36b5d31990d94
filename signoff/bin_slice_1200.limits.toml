# Junglefowl-TE binning slice, 1.2 GHz grade: the specification's limits
# The same slice as at 1.125 GHz, on the same outline, timed at the faster
# clock. The macro power estimates scale with the clock (1.2 / 1.125).
kind = "block"
kit = "asap7"
cells = 36400

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.2
macro_mw.fakeram7_256x34 = 2.14

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# the outline of the 1.125 GHz slice, 52 to 54% utilization
[[goal]]
figure = "die_area_um2"
min = 10100
max = 10480
