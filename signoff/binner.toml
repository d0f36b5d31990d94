# Binner, the assembled design: the top's own logic and four slices,
# the 1.125 GHz grade
include = ["signoff/binner.limits.toml", "signoff/binner_bumps.toml", "signoff/binner.layout.toml"]
design = "designs/binner.json"
patience = 3

# The layout takes a copy of the slice's abstract whose pins can be reached
# from outside (flow/top_slice_lef.py), cut to the slice's own shapes.
# The slices are judged by the slice's run at this grade, named here: the
# sign-off otherwise takes the latest slice run in the build folder, which
# after make signoff is the 1.2 GHz grade's.
[[macro]]
name = "bin_slice"
lef = "build/top/bin_slice.lef"
gds = "build/bin_slice/final.gds"
lib = { slow = "build/bin_slice/views/bin_slice_slow.lib", fast = "build/bin_slice/views/bin_slice_fast.lib", typical = "build/bin_slice/views/bin_slice_typical.lib" }
report = "build/signoff/bin_slice/report.json"

[[mode]]
name = "func"
sdc = ["constraints/binner_func.sdc"]
vars = { CLK_PERIOD_PS = "889" }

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
