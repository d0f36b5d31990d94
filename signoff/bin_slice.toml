# Binning slice, hardened once and placed four times in the binner:
# the 1.125 GHz grade
include = ["signoff/bin_slice.limits.toml", "signoff/bin_slice.layout.toml"]
design = "designs/bin_slice.json"
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/bin_slice_func.sdc"]
vars = { CLK_PERIOD_PS = "889" }

[[mode]]
name = "shift"
sdc = ["constraints/bin_slice_shift.sdc"]

# Port budgets of the slice: every boundary signal is registered on both
# sides, and the top takes 55% of the period for its wire to the farthest
# slice: a port's outside delay is 55% of the period (489 ps of 889)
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
