# Junglefowl-TE binner, 1.2 GHz grade: the specification's limits
# The port budgets are the neighbours' and the fabric's delays, which do not
# shrink with this block's clock, so they stay as at 1.125 GHz. The macro
# power estimates scale with the clock (1.2 / 1.125).
kind = "block"
kit = "asap7"
cells = 44200

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 4.8
macro_mw.fakeram_256x64 = 3.2

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# west edge, primitive link from the abutting clip-and-cull unit
[[timing.port]]
name = "prim_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# east edge, AXI4 write master to the fabric
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# north edge, AXI4-Lite and interrupt on the control clock
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "irq"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan shift, every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_throughput_pct"
min = 95

[[goal]]
figure = "bench_max_mask_latency_cycles"
max = 5

# the die of the 1.125 GHz binner
[[goal]]
figure = "die_area_um2"
max = 73000
