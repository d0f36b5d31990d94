# Sign-off checks of our own, beside the sign-off command: scan shift, reset
# outputs, flat timing, clock-path slew, the targets that the command does
# not judge, and no fabric or link input into a clock gate's enable. The Makefile includes this file after flow/top.mk.
#
# Every input is the final file of its level by default, and any of them can
# be given on the command line, for example
#   make signoff-own SIGNOFF_TOP_NETLIST=build/top/place.v

SIGNOFF_THREADS ?= 3
SIGNOFF_OUT     ?= $(BUILD)/own
SIGNOFF_REPORTS ?= $(BUILD)/signoff

SIGNOFF_SLICE_NETLIST ?= $(SLICE_BUILD)/final.v
SIGNOFF_SLICE_DEF     ?= $(SLICE_BUILD)/final.def
SIGNOFF_SLICE_SPEF    ?= $(SLICE_BUILD)/views/bin_slice.spef
SIGNOFF_SLICE_LEF     ?= $(SLICE_BUILD)/views/bin_slice.lef
SIGNOFF_TOP_NETLIST   ?= $(TOP_BUILD)/final.v
SIGNOFF_TOP_DEF       ?= $(TOP_BUILD)/final.def
SIGNOFF_TOP_SPEF      ?= $(TOP_BUILD)/final.spef

# Simulation: the kit's cell models and the macro models of the testbench
SIGNOFF_SIM         ?= $(SIM_RUN) +nospecify --threads $(SIGNOFF_THREADS)
SIGNOFF_CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
SIGNOFF_MACROS      := $(sort $(wildcard tb/macros/*_pkg.sv)) $(sort $(wildcard tb/macros/*.v))
SIGNOFF_RTL         ?= $(sort $(TOP_RTL) $(SLICE_RTL))
SIGNOFF_RTL_INCLUDE ?= rtl
SIGNOFF_TOP_REPORT   ?= binner
SIGNOFF_SLICE_REPORT ?= bin_slice

# The grades: each check runs at each core period (ps), with its output in a
# folder of its own and the sign-off reports of that grade
SIGNOFF_PERIODS        := 889 833
signoff_grade_889      := SIGNOFF_TOP_REPORT=binner SIGNOFF_SLICE_REPORT=bin_slice
signoff_grade_833      := SIGNOFF_TOP_REPORT=binner_1200 SIGNOFF_SLICE_REPORT=bin_slice_1200

# Timing sessions. The place-and-route tool timed the placed binner flat in
# 11 s against 10 minutes in the open timer, with setup slack within 1 ps.
SIGNOFF_STA        ?= $(PNR_RUN) -no_init -no_splash -threads $(SIGNOFF_THREADS)
SIGNOFF_MACRO_LIBS  = $(SLICE_MACRO_LIBS) $(TOP_MACRO_LIBS)
signoff_libs_slow   = $(CELL_LIBS) $(SIGNOFF_MACRO_LIBS)
signoff_libs_fast   = $(subst _SS_,_FF_,$(CELL_LIBS)) $(SIGNOFF_MACRO_LIBS)
SIGNOFF_SLICE_SDC_func  ?= $(SLICE_SDC_FUNC)
SIGNOFF_SLICE_SDC_shift ?= $(SLICE_SDC_SHIFT)
SIGNOFF_TOP_SDC_func    ?= $(TOP_SDC_FUNC)
SIGNOFF_TOP_SDC_shift   ?= $(TOP_SDC_SHIFT)
SIGNOFF_SLICES          := u_slice0 u_slice1 u_slice2 u_slice3

# signoff_timing_env SCRIPT,LEVEL,MODE,CORNER,SDC: the settings of one
# session. The binner is timed flat, with every slice's netlist and parasitics.
signoff_timing_env = TIMING_CHECK=$(1) TIMING_TOP=$(2) TIMING_MODE=$(3) TIMING_CORNER=$(4) TIMING_SDC=$(strip $(5)) \
  TIMING_LIBS='$(signoff_libs_$(4))' TIMING_THREADS=$(SIGNOFF_THREADS) \
  $(if $(filter binner,$(2)),TIMING_NETLISTS='$(SIGNOFF_TOP_NETLIST) $(SIGNOFF_SLICE_NETLIST)' \
    TIMING_SPEF=$(SIGNOFF_TOP_SPEF) TIMING_BLOCKS='$(SIGNOFF_SLICES)' TIMING_BLOCK_SPEF=$(SIGNOFF_SLICE_SPEF), \
    TIMING_NETLISTS=$(SIGNOFF_SLICE_NETLIST) TIMING_SPEF=$(SIGNOFF_SLICE_SPEF) TIMING_BLOCKS= TIMING_BLOCK_SPEF=)

# signoff_timing SCRIPT,LEVEL,MODE,CORNER,SDC: runs the session with its log
# in SIGNOFF_OUT/SCRIPT/LEVEL_MODE_CORNER.log, and prints its findings
define signoff_timing
$(call signoff_timing_env,$(1),$(2),$(3),$(4),$(5)) \
  $(SIGNOFF_STA) scripts/$(1).tcl > $(SIGNOFF_OUT)/$(1)/$(2)_$(3)_$(4).log 2>&1 || status=1; \
  grep -E "^(read (netlist|parasitics)|loaded nets|MISS|worst|crossbar to|clock |over:|$(1) )" \
    $(SIGNOFF_OUT)/$(1)/$(2)_$(3)_$(4).log;
endef

SIGNOFF_CHECKS := signoff-scan-shift signoff-reset-outputs signoff-flat-timing signoff-clock-slew signoff-targets \
                  signoff-port-gates
SIGNOFF_TESTS  := test-scan-shift test-reset-outputs test-flat-timing test-clock-slew test-check-targets \
                  test-port-gates

.PHONY: signoff-own $(SIGNOFF_CHECKS) test-own $(SIGNOFF_TESTS)

# All of them at both periods, each run whatever the others gave
signoff-own:
	@passed=0; failed=0; missed=""; \
	$(foreach period,$(SIGNOFF_PERIODS),for check in $(SIGNOFF_CHECKS); do \
	  echo "--- $$check at $(period) ps"; \
	  if $(MAKE) --no-print-directory $$check CLK_PERIOD_PS=$(period) SIGNOFF_OUT=$(SIGNOFF_OUT)/$(period) \
	       $(signoff_grade_$(period)); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$check($(period))"; fi; \
	done;) \
	[ -z "$$missed" ] || echo "failed:$$missed"; \
	echo "signoff-own: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Scan shift through every chain, the slice's alone and the top's through
# the slices
signoff-scan-shift:
	@mkdir -p $(SIGNOFF_OUT)/scan_shift; status=0; \
	python3 scripts/scan_shift.py --level bin_slice --netlist $(SIGNOFF_SLICE_NETLIST) --chains 3 \
	  --models $(SIGNOFF_CELL_MODELS) --macros $(SIGNOFF_MACROS) --sim "$(SIGNOFF_SIM)" \
	  --out $(SIGNOFF_OUT)/scan_shift/bin_slice || status=1; \
	python3 scripts/scan_shift.py --level binner --netlist $(SIGNOFF_TOP_NETLIST) $(SIGNOFF_SLICE_NETLIST) --chains 16 \
	  --models $(SIGNOFF_CELL_MODELS) --macros $(SIGNOFF_MACROS) --sim "$(SIGNOFF_SIM)" \
	  --out $(SIGNOFF_OUT)/scan_shift/binner || status=1; \
	exit $$status

# Control outputs after both resets, on the RTL and the top's netlist
signoff-reset-outputs:
	@python3 scripts/reset_outputs.py --rtl $(SIGNOFF_RTL) -I $(SIGNOFF_RTL_INCLUDE) \
	  --netlist $(SIGNOFF_TOP_NETLIST) $(SIGNOFF_SLICE_NETLIST) \
	  --models $(SIGNOFF_CELL_MODELS) --macros $(SIGNOFF_MACROS) --sim "$(SIGNOFF_SIM)" \
	  --out $(SIGNOFF_OUT)/reset_outputs

# Flat timing of the binner in both modes at the slow and fast corners
signoff-flat-timing:
	@mkdir -p $(SIGNOFF_OUT)/flat_timing; status=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call signoff_timing,flat_timing,binner,$(mode),$(corner),$(SIGNOFF_TOP_SDC_$(mode))))) \
	exit $$status

# Clock-path slew of each level in both modes at both corners
signoff-clock-slew:
	@mkdir -p $(SIGNOFF_OUT)/clock_slew; status=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call signoff_timing,clock_slew,bin_slice,$(mode),$(corner),$(SIGNOFF_SLICE_SDC_$(mode))) \
	  $(call signoff_timing,clock_slew,binner,$(mode),$(corner),$(SIGNOFF_TOP_SDC_$(mode))))) \
	exit $$status

# Utilization, aspect, channels, keep-out, SLVT share and IR drop
SIGNOFF_TARGET_LEFS = $(CELL_LEFS) $(SLICE_MACRO_LEFS) $(TOP_MACRO_LEFS)
signoff_targets = python3 scripts/check_targets.py --tech-lef $(TECH_LEF)

signoff-targets:
	@$(signoff_targets) --slice-def $(SIGNOFF_SLICE_DEF) --top-def $(SIGNOFF_TOP_DEF) \
	  --lef $(SIGNOFF_TARGET_LEFS) $(SIGNOFF_SLICE_LEF) --reports $(SIGNOFF_REPORTS) \
	  --top-report $(SIGNOFF_TOP_REPORT) --slice-report $(SIGNOFF_SLICE_REPORT)

# The die's input ports of the fabric and the primitive link: none may reach
# a clock-gate enable, and none more than six logic cells (buffers and
# inverters not counted) before its registers, on the top's final netlist.
# Not in signoff-own at release 2.0's commit; run beside it.
PORT_GATES_LIBS   = $(CELL_LIBS) $(TOP_MACRO_LIBS) $(SLICE_LIB_SLOW)
PORT_GATES_PORTS := 'm_axi_*' 'prim_*'
PORT_GATES_LOGIC := 6
port_gates = python3 scripts/port_gates.py --top binner --ports $(PORT_GATES_PORTS) --max-logic $(PORT_GATES_LOGIC)

.PHONY: signoff-port-gates test-port-gates
signoff-port-gates:
	@mkdir -p $(SIGNOFF_OUT)
	@$(port_gates) --netlist $(SIGNOFF_TOP_NETLIST) --lib $(PORT_GATES_LIBS) > $(SIGNOFF_OUT)/port_gates.txt; \
	  status=$$?; grep -v '^prim_data' $(SIGNOFF_OUT)/port_gates.txt; exit $$status

# Bad cases that each check must refuse, for the reason given. A refusal for
# another reason, or a pass, fails the test.
SIGNOFF_TEST_OUT := $(SIGNOFF_OUT)/tests

# signoff_refuses NAME,COMMAND,PATTERNS: runs COMMAND, which must fail and
# print a line that starts with each pattern
define signoff_refuses
	@mkdir -p $(SIGNOFF_TEST_OUT); log=$(SIGNOFF_TEST_OUT)/$(1).log; \
	if $(2) > $$log 2>&1; then cat $$log; echo "$(1) passed a bad case"; exit 1; fi; \
	for pattern in $(3); do \
	  grep -q "^$$pattern" $$log || { cat $$log; echo "$(1) did not find: $$pattern"; exit 1; }; \
	done; \
	grep -E "^MISS|: FAIL" $$log; echo "$(1) refused the bad case, as it must"
endef

test-own: $(SIGNOFF_TESTS)

test-scan-shift:
	$(call signoff_refuses,scan_shift,python3 scripts/scan_shift.py --level bin_slice \
	  --netlist tests/cases/scan_shift/bad_slice.v --chains 3 --models $(SIGNOFF_CELL_MODELS) \
	  --sim "$(SIGNOFF_SIM)" --out $(SIGNOFF_TEST_OUT)/scan_shift,'MISS.scan_in.1.' 'MISS.scan_in.2.')

test-reset-outputs:
	$(call signoff_refuses,reset_outputs,python3 scripts/reset_outputs.py \
	  --rtl tests/cases/reset_outputs/binner_unreset.v --models $(SIGNOFF_CELL_MODELS) \
	  --sim "$(SIGNOFF_SIM)" --out $(SIGNOFF_TEST_OUT)/reset_outputs,'MISS.rtl:.prim_ready' 'MISS.rtl:.irq')

# These two time the final design, with constraints that it cannot meet
SIGNOFF_LATE_SDC  := tests/cases/flat_timing/late_func.sdc
SIGNOFF_TIGHT_SDC := tests/cases/clock_slew/tight_clock_path.sdc

test-flat-timing:
	$(call signoff_refuses,flat_timing,env $(call signoff_timing_env,flat_timing,binner,func,slow,$(SIGNOFF_LATE_SDC)) \
	  $(SIGNOFF_STA) scripts/flat_timing.tcl,'MISS.setup.slack')

test-clock-slew:
	$(call signoff_refuses,clock_slew,env $(call signoff_timing_env,clock_slew,bin_slice,func,slow,$(SIGNOFF_TIGHT_SDC)) \
	  $(SIGNOFF_STA) scripts/clock_slew.tcl,'MISS.[0-9]*.clock.network.pins.over')

test-port-gates:
	$(call signoff_refuses,port_gates,$(port_gates) --netlist tests/cases/port_gates/bad_top.v --lib $(CELL_LIBS),\
	  'MISS.m_axi_wready.reaches.the.enable' 'MISS.prim_valid:.7.logic.cells')

test-check-targets:
	$(call signoff_refuses,check_targets,$(signoff_targets) \
	  --slice-def tests/cases/check_targets/bad_slice.def --top-def tests/cases/check_targets/bad_top.def \
	  --lef $(CELL_LEFS) tests/cases/check_targets/bin_slice.lef --reports tests/cases/check_targets/reports,\
	  'MISS.bin_slice:.utilization' 'MISS.bin_slice:.SLVT' 'MISS.binner:.aspect' 'MISS.binner:.channel' \
	  'MISS.binner:.1.cells.in.the.keep-out' 'MISS.binner:.2.M7' 'MISS.IR:.both')

# Seeded DRC draws beside a release's runs: each draws other windows of the
# level's layout (signoff run --only drc --seed), is counted into a ledger
# by scripts/drc_windows.py, and its folder is then removed (its log stays
# beside it), since a top's window streams and exports take gigabytes. make drc-draw DRAW_LEVEL=bin_slice DRAW_SEED=1
# (or binner), make drc-count DRAW_LEVEL=... for the union and the map, and
# make drc-contents DRAW_LEVEL=... for what the windows never drawn hold,
# from the level's final DEF, against the drawn ones.
DRAW_LEVEL   ?= bin_slice
DRAW_SEED    ?= 1
DRAW_CORES   ?= 2
DRAW_LEDGER   = $(BUILD)/signoff/drc_ledger_$(DRAW_LEVEL).txt
draw_die_bin_slice = 118.422 85.32
draw_die_binner    = 319.086 227.88
draw_def_bin_slice  = $(SLICE_BUILD)/final.def
draw_def_binner     = $(TOP_BUILD)/final.def
draw_lefs_bin_slice = $(TECH_LEF) $(CELL_LEFS) $(SLICE_MACRO_LEFS)
draw_lefs_binner    = $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) $(SLICE_LEF)
.PHONY: drc-draw drc-count drc-contents
drc-draw:
	@out=$(BUILD)/signoff/drc_$(DRAW_LEVEL)_s$(DRAW_SEED); \
	signoff run signoff/$(DRAW_LEVEL).toml --only drc --seed $(DRAW_SEED) -j $(DRAW_CORES) --out $$out \
	  > $$out.log 2>&1; status=$$?; grep -E "^(PASS|FAIL|ERROR)" $$out.log; \
	$(KLAYOUT_PYTHON) scripts/drc_windows.py --die $(draw_die_$(DRAW_LEVEL)) --ledger $(DRAW_LEDGER) $$out/drc \
	  && rm -rf $$out; exit $$status
drc-count:
	@$(KLAYOUT_PYTHON) scripts/drc_windows.py --die $(draw_die_$(DRAW_LEVEL)) --ledger $(DRAW_LEDGER) --missing
drc-contents:
	@$(KLAYOUT_PYTHON) scripts/drc_windows.py --die $(draw_die_$(DRAW_LEVEL)) --ledger $(DRAW_LEDGER) \
	  --contents $(draw_def_$(DRAW_LEVEL)) --lef $(draw_lefs_$(DRAW_LEVEL))
