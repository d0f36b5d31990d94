# Synthesis of one level, driven by the variables that tools.mk exports

proc words {name} { return [regexp -all -inline {\S+} $::env($name)] }

set_thread_count $::env(SYNTH_THREADS)

# Libraries: the first sets the units, so the macros' views (ns) come last
foreach lib [words SYNTH_LIBS] { read_liberty $lib }
set_dont_use [words SYNTH_DONT_USE]

# Registers keep their names and polarity, so the scan swap, the sign-off
# register check and the equivalence check all see the registers of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {[llength [words SYNTH_RESETS]]} { set_reset_inputs [words SYNTH_RESETS] }

foreach dir [words SYNTH_INCLUDE] { read_rtl -include $dir }
read_rtl -top $::env(SYNTH_TOP) [words SYNTH_SOURCES]
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

report_results
write_netlist $::env(SYNTH_NETLIST)
write_register_record $::env(SYNTH_NETLIST).registers
report_cell_usage > $::env(SYNTH_NETLIST).cells
