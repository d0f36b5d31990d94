# The core clock's period in ps, from CLK_PERIOD_PS: a Tcl variable where the
# sign-off configuration sets it for a mode, else the environment, which the
# flow sets. Without either the constraints stop, so that no grade is timed
# at a period that nobody chose.
if {[info exists ::CLK_PERIOD_PS]} {
    set clk_period $::CLK_PERIOD_PS
} elseif {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
} else {
    error "CLK_PERIOD_PS is not set: the sign-off configuration or the flow gives the core period in ps"
}
if {![string is double -strict $clk_period] || $clk_period <= 0} {
    error "CLK_PERIOD_PS is not a period in ps: $clk_period"
}
