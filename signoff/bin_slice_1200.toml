# Binning slice, hardened once and placed four times in the binner:
# the 1.2 GHz grade, on the same layout
include = ["signoff/bin_slice_1200.limits.toml", "signoff/bin_slice.layout.toml"]
design = "build/designs/bin_slice_1200.json"
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/bin_slice_func.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/bin_slice_shift.sdc"]

# Port budgets of the slice: every boundary signal is registered on both
# sides, and the top takes 55% of the period for its wire to the farthest
# slice: a port's outside delay is 55% of the period (458 ps of 833)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.458]
output_ns = [0.0, 0.458]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
