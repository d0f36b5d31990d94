# Junglefowl-TE binning slice: the specification's limits
kind = "block"
kit = "asap7"
cells = 36400

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_256x34 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline at 52 to 54% utilization (cells, taps and macros over the die, which is the core)
# at the final layout's 5,450 um2 of cells, taps and macros
[[goal]]
figure = "die_area_um2"
min = 10100
max = 10480
