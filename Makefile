# Junglefowl-TE build: synthesis and physical flow of the binning slice and
# the binner top. Programs and their options are named in tools/tools.mk,
# and flow/top.mk adds the top's stages.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := help

include tools/tools.mk

BUILD ?= build

# The core clock's period (ps) that synthesis and the layout close at: the
# 1.2 GHz grade's, so that one layout serves both grades. Each sign-off
# configuration sets its own in the constraints' CLK_PERIOD_PS, and the own
# checks set it for each grade. The stamp file changes only with the flow's
# period, so that a new period remakes synthesis and all after it.
FLOW_PERIOD_PS ?= 833
CLK_PERIOD_PS  ?= $(FLOW_PERIOD_PS)
export CLK_PERIOD_PS
FLOW_PERIOD := $(BUILD)/flow_period_ps
$(shell mkdir -p $(BUILD) && { [ "$$(cat $(FLOW_PERIOD) 2>/dev/null)" = "$(FLOW_PERIOD_PS)" ] || echo $(FLOW_PERIOD_PS) > $(FLOW_PERIOD); })

# The 1.2 GHz grade's design files (rules below the slice's): the 1.125 GHz
# ones with only the clock periods changed, so that the bench and the power
# run take the grade's clock
GRADE_PERIODS  := clk=0.833 ctrl_clk=1.666
GRADE_DESIGNS  := $(BUILD)/designs/bin_slice_1200.json $(BUILD)/designs/binner_1200.json

# ----------------------------------------------------------------------------
# ASAP7 kit, slow corner (SS, 0.63 V, 100 C)

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB      := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF      := $(PLATFORM_DIR)/lef

vt_logic = $(KIT_LIB)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
           $(KIT_LIB)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
           $(KIT_LIB)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
           $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
vt_seq   = $(KIT_LIB)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib

# LVT comes first and gives the flops, clock gates and tree buffers. SLVT
# brings logic cells only, which synthesis and repair take where time is
# short. RVT flops are read for the kit cells that the wrappers name and are
# kept out of synthesis and repair by the dont-use lists.
CELL_LIBS := $(call vt_logic,LVT) $(call vt_seq,LVT) \
             $(call vt_logic,RVT) $(call vt_seq,RVT) \
             $(call vt_logic,SLVT)
TECH_LEF  := $(KIT_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach t,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(t)_1x_220121a.lef)

# Small cells crowd the pins, DFFHQx4 has no scan twin, scan flops come in
# by the swap after the floorplan, and clock gates only where the RTL puts them.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* \
                  DHL* DLL* DFF*_ASAP7_75t_R
PNR_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG* \
                  DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R
TAP_CELL       := TAPCELL_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Binning slice

SLICE         := bin_slice
SLICE_BUILD   := $(BUILD)/$(SLICE)
SLICE_RTL_DIR ?= rtl
SLICE_RTL     ?= $(SLICE_RTL_DIR)/bin_slice.v $(wildcard $(SLICE_RTL_DIR)/slice_*.v) \
                 $(SLICE_RTL_DIR)/mask_ram.v $(SLICE_RTL_DIR)/head_ram.v $(SLICE_RTL_DIR)/clock_gate.v
SLICE_INCLUDE ?= $(SLICE_RTL_DIR)

SLICE_MACROS     := fakeregfile_128x64 fakeram7_256x34
SLICE_MACRO_LIBS  = $(foreach m,$(SLICE_MACROS),$(KIT_LIB)/$(m).lib)
SLICE_MACRO_LEFS  = $(foreach m,$(SLICE_MACROS),$(KIT_LEF)/$(m).lef)

# The first Liberty file sets the units (ps, fF), so the macros' views,
# which are in ns and pF, come last.
SYNTH_LIBS = $(CELL_LIBS) $(SLICE_MACRO_LIBS)

SLICE_SDC_FUNC  := constraints/bin_slice_func.sdc
SLICE_SDC_SHIFT := constraints/bin_slice_shift.sdc
SLICE_SDC_ALL   := $(SLICE_SDC_FUNC) $(SLICE_SDC_SHIFT) constraints/bin_slice_common.sdc constraints/period.tcl

# Synthesis

.PHONY: synth-slice synth-slice-768
synth-slice: $(SLICE_BUILD)/synth.v

$(SLICE_BUILD)/synth.v: $(SLICE_RTL) $(SLICE_INCLUDE)/binner_config.vh $(SLICE_SDC_ALL) $(SYNTH_SCRIPT) tools/tools.mk \
    $(FLOW_PERIOD)
	@mkdir -p $(@D)
	@echo "synthesis $(SLICE)"
	@$(call synth_run,$(SLICE),$(SLICE_RTL),$(SLICE_INCLUDE),$(SLICE_SDC_FUNC),$@,$(SLICE_BUILD)/stages,rst_n) \
	  > $(SLICE_BUILD)/synth.log 2>&1 || { tail -30 $(SLICE_BUILD)/synth.log; exit 1; }
	@grep -E "$(SYNTH_SUMMARY)" $(SLICE_BUILD)/synth.log

# Trial count at 768 tiles a slice, from a private copy of the RTL whose
# configuration says 768. The committed setting stays as it is.
SLICE_768 := $(BUILD)/bin_slice_768
synth-slice-768: $(SLICE_768)/synth.v

$(SLICE_768)/synth.v: $(SLICE_RTL) $(SLICE_INCLUDE)/binner_config.vh $(SLICE_SDC_ALL) $(SYNTH_SCRIPT) tools/tools.mk
	@rm -rf $(SLICE_768)/rtl && mkdir -p $(SLICE_768)/rtl
	@cp $(SLICE_RTL) $(SLICE_768)/rtl/
	@sed 's/^`define TILES_PER_SLICE .*/`define TILES_PER_SLICE 768/' $(SLICE_INCLUDE)/binner_config.vh \
	  > $(SLICE_768)/rtl/binner_config.vh
	@echo "synthesis $(SLICE) at 768 tiles"
	@$(call synth_run,$(SLICE),$(addprefix $(SLICE_768)/rtl/,$(notdir $(SLICE_RTL))),$(SLICE_768)/rtl,$(SLICE_SDC_FUNC),$@,$(SLICE_768)/stages,rst_n) \
	  > $(SLICE_768)/synth.log 2>&1 || { tail -30 $(SLICE_768)/synth.log; exit 1; }
	@grep -E "$(SYNTH_SUMMARY)" $(SLICE_768)/synth.log

# Layout
#
# The outline comes from the trial placement, for 53% in the final layout
# (the plan, Slice outline). Every stage script reads the database of the
# stage before it and saves its own as .odb and .def.

SLICE_WIDTH   ?= 118.422
SLICE_HEIGHT  ?= 85.32
PLACE_DENSITY ?= 0.60
SCAN_CHAINS   := 3
SLICE_SIGNAL_LAYERS := M2-M6
SLICE_CLOCK_LAYERS  := M4-M6

slice_env = PNR_THREADS=$(PNR_THREADS) PNR_HOOKS=$(PNR_HOOKS) PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_TOP=$(SLICE) FLOW_LIBS='$(SYNTH_LIBS)' FLOW_TECH_LEF=$(TECH_LEF) \
  FLOW_LEFS='$(CELL_LEFS) $(SLICE_MACRO_LEFS)' FLOW_SDC=$(SLICE_SDC_FUNC) \
  FLOW_DONT_USE='$(PNR_DONT_USE)' FLOW_SIGNAL_LAYERS=$(SLICE_SIGNAL_LAYERS) FLOW_CLOCK_LAYERS=$(SLICE_CLOCK_LAYERS) \
  FLOW_OUT_DIR=$(SLICE_BUILD) SLICE_WIDTH=$(SLICE_WIDTH) SLICE_HEIGHT=$(SLICE_HEIGHT) \
  SLICE_MACROS='$(SLICE_MACROS)' TAP_CELL=$(TAP_CELL) SCAN_ENABLE_PORT=scan_en \
  SCAN_CHAINS=$(SCAN_CHAINS) PLACE_DENSITY=$(PLACE_DENSITY)

# slice_stage STAGE,SETTINGS[,LOG]: runs flow/slice_STAGE.tcl, with its log
# beside its results
define slice_stage
	@echo "$(or $(3),$(1)) $(SLICE)"
	@$(slice_env) $(2) $(PNR_RUN) flow/slice_$(1).tcl > $(SLICE_BUILD)/$(or $(3),$(1)).log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/$(or $(3),$(1)).log; exit 1; }
endef

.PHONY: floorplan-slice place-slice
floorplan-slice: $(SLICE_BUILD)/floorplan.odb
place-slice: $(SLICE_BUILD)/place.odb $(SLICE_BUILD)/place.png

$(SLICE_BUILD)/floorplan.odb: $(SLICE_BUILD)/synth.v flow/slice_floorplan.tcl flow/slice_setup.tcl \
    flow/slice_pdn.tcl flow/scan_swap.tcl constraints/pins/bin_slice.tcl $(PNR_HOOKS) Makefile
	$(call slice_stage,floorplan,FLOW_NETLIST=$<)

$(SLICE_BUILD)/place.odb: $(SLICE_BUILD)/floorplan.odb flow/slice_place.tcl flow/scan_stitch.tcl
	$(call slice_stage,place,FLOW_IN_DB=$<)
	@grep -E "^(Design area|worst slack|tns|threshold)" $(SLICE_BUILD)/place.log

# Clock tree, routing and the finished slice. From the clock tree on, the
# stages time the slow and fast corners together.
SLICE_FAST_LIBS = $(subst _SS_,_FF_,$(CELL_LIBS)) $(SLICE_MACRO_LIBS)
slice_corners   = FLOW_FAST_LIBS='$(SLICE_FAST_LIBS)'

.PHONY: cts-slice route-slice finish-slice gds-slice
cts-slice: $(SLICE_BUILD)/cts.odb
route-slice: $(SLICE_BUILD)/route.odb $(SLICE_BUILD)/route.png
finish-slice: $(SLICE_BUILD)/final.odb
gds-slice: $(SLICE_BUILD)/final.gds

$(SLICE_BUILD)/cts.odb: $(SLICE_BUILD)/place.odb flow/slice_cts.tcl flow/scan_stitch.tcl flow/scan_restitch.tcl
	$(call slice_stage,cts,FLOW_IN_DB=$< $(slice_corners))
	@grep -E "^(Design area|worst slack|tns)" $(SLICE_BUILD)/cts.log | tail -4

$(SLICE_BUILD)/route.odb: $(SLICE_BUILD)/cts.odb flow/slice_route.tcl
	$(call slice_stage,route,FLOW_IN_DB=$< $(slice_corners))
	@grep -E "^(router violations|Design area)" $(SLICE_BUILD)/route.log

# Repair on extracted wires and an incremental route of the touched nets
.PHONY: eco-slice
eco-slice: $(SLICE_BUILD)/eco.odb

$(SLICE_BUILD)/eco.odb: $(SLICE_BUILD)/route.odb flow/slice_eco.tcl flow/eco_steps.tcl
	$(call slice_stage,eco,FLOW_IN_DB=$< $(slice_corners))
	@grep -E "^(gap [a-z_]+ [a-z]+:|router violations|worst slack|tns)" $(SLICE_BUILD)/eco.log

$(SLICE_BUILD)/final.odb: $(SLICE_BUILD)/eco.odb flow/slice_finish.tcl
	$(call slice_stage,finish,FLOW_IN_DB=$< $(slice_corners))
	@grep -E "^(Design area|worst slack|tns)" $(SLICE_BUILD)/finish.log | tail -4

$(SLICE_BUILD)/final.def $(SLICE_BUILD)/final.v $(SLICE_BUILD)/views/bin_slice.spef: $(SLICE_BUILD)/final.odb

# The stream holds the kit's cell layouts. The macros have none and stay
# empty, taken by their LEF pins.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SLICE_CELL_GDS := $(foreach t,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(t)_220121a.gds)

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.def $(SLICE_BUILD)/final.odb flow/slice_gds.py
	@echo "gds $(SLICE)"
	@$(KLAYOUT_PYTHON) flow/slice_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SLICE_MACRO_LEFS) --cells $(SLICE_CELL_GDS) \
	  --allow-empty 'fake(ram|regfile).*' --top $(SLICE) $< $@ \
	  > $(SLICE_BUILD)/gds.log 2>&1 || { tail -20 $(SLICE_BUILD)/gds.log; exit 1; }
	@tail -1 $(SLICE_BUILD)/gds.log

# The macros stand in the stream as empty cells, so their outlines come
# from the LEF sizes. M1 to M3 show the rows, and the ports are marked.
.PHONY: gds-image-slice
gds-image-slice: $(SLICE_BUILD)/final_gds.png

$(SLICE_BUILD)/final_gds.png: $(SLICE_BUILD)/final.gds scripts/gds_image.py
	@$(KLAYOUT_PYTHON) scripts/gds_image.py --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --width 1000 \
	  --show M1 M2 M3 --outline 'fake(ram|regfile).*' --lef $(SLICE_MACRO_LEFS) --pins M5 -- $< $@

$(SLICE_BUILD)/%.png: $(SLICE_BUILD)/%.odb flow/slice_image.tcl
	@$(slice_env) IMAGE_DEF=$(SLICE_BUILD)/$*.def IMAGE_FILE=$(abspath $@) $(VIEWER_RUN) flow/slice_image.tcl \
	  > $(SLICE_BUILD)/$*_image.log 2>&1 || { tail -20 $(SLICE_BUILD)/$*_image.log; exit 1; }

# Views for the top: the abstract and a timing view for each corner, each
# corner in a session of its own. They come from the finished slice and its
# extracted parasitics; SLICE_VIEW_SOURCE=place gives early ones on estimates.
SLICE_VIEW_SOURCE ?= final
slice_view_spef    = $(if $(filter final,$(SLICE_VIEW_SOURCE)),FLOW_SPEF=$(SLICE_BUILD)/views/bin_slice.spef)
view_libs_slow     = $(CELL_LIBS) $(SLICE_MACRO_LIBS)
view_libs_typical  = $(subst _SS_,_TT_,$(CELL_LIBS)) $(SLICE_MACRO_LIBS)
view_libs_fast     = $(subst _SS_,_FF_,$(CELL_LIBS)) $(SLICE_MACRO_LIBS)

.PHONY: views-slice
views-slice: $(foreach corner,slow typical fast,$(SLICE_BUILD)/views/bin_slice_$(corner).lib) \
    $(SLICE_BUILD)/views/bin_slice.lef

# The view and its insertion delay come from one session, so the two are
# one target, and a later make finds neither out of date.
$(SLICE_BUILD)/views/bin_slice.lef: $(SLICE_BUILD)/views/bin_slice_slow.lib
$(SLICE_BUILD)/views/bin_slice_%.lib $(SLICE_BUILD)/views/bin_slice_%.insertion: $(SLICE_BUILD)/$(SLICE_VIEW_SOURCE).odb \
    flow/slice_views.tcl $(SLICE_SDC_ALL)
	$(call slice_stage,views,FLOW_IN_DB=$< VIEW_CORNER=$* FLOW_LIBS='$(view_libs_$*)' $(slice_view_spef),views_$*)

# Any script against a saved stage: make run-slice SCRIPT=file.tcl [STAGE=place] [SDC=file]
STAGE ?= place
SDC   ?= $(SLICE_SDC_FUNC)
.PHONY: run-slice
run-slice:
	@$(slice_env) FLOW_SDC=$(SDC) FLOW_IN_DB=$(SLICE_BUILD)/$(STAGE).odb $(PNR_RUN) $(SCRIPT)

# Checks of the continuous integration run
#
# The placed slice in both modes: SDC names that match nothing, endpoints
# without a constraint, illegal placement and open supplies.
$(SLICE_BUILD)/checks_%.log: $(SLICE_BUILD)/place.odb flow/slice_checks.tcl $(SLICE_SDC_ALL)
	@$(slice_env) FLOW_SDC=constraints/bin_slice_$*.sdc FLOW_IN_DB=$< \
	  $(PNR_RUN) flow/slice_checks.tcl > $@.part 2>&1 || { grep -E "MISS|Error" $@.part; exit 1; }
	@mv $@.part $@ && grep "flow checks" $@

# The placed netlist against the RTL, with the scan outputs taken off both
# and the scan enable held low
SLICE_EQUIV := $(SLICE_BUILD)/equiv

$(SLICE_EQUIV)/pass: $(SLICE_BUILD)/place.odb scripts/netlist_drop_outputs.py
	@rm -rf $(SLICE_EQUIV) && mkdir -p $(SLICE_EQUIV)/in
	@echo "equivalence $(SLICE)"
	@$(call ref_run,$(SLICE),$(SLICE_RTL),$(SLICE_INCLUDE),scan_out,$(SLICE_EQUIV)/in/ref.v) \
	  > $(SLICE_EQUIV)/ref.log 2>&1 || { tail -20 $(SLICE_EQUIV)/ref.log; exit 1; }
	@python3 scripts/netlist_drop_outputs.py $(SLICE_BUILD)/place.v $(SLICE_EQUIV)/in/net.v --port scan_out
	@cp -r $(SLICE_BUILD)/stages $(SLICE_EQUIV)/in/stages
	@$(call equiv_job,$(SLICE_EQUIV)/job.yaml,$(SLICE),clk,scan_en: 0)
	@$(call equiv_run,$(SLICE_EQUIV)) || { tail -20 $(SLICE_EQUIV)/run.log; exit 1; }
	@grep -o "Verdict: [A-Z]*[^:]*" $(SLICE_EQUIV)/run.log && touch $@

# Floorplan and scan targets of the placed slice, and a bad layout that the
# check must refuse
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --lef $(CELL_LEFS) $(SLICE_MACRO_LEFS) \
  --signal-layers $(SLICE_SIGNAL_LAYERS) --clock-layers $(SLICE_CLOCK_LAYERS) --chains $(SCAN_CHAINS)

.PHONY: equiv-slice check-floorplan-slice test-check-floorplan ci-slice
equiv-slice: $(SLICE_EQUIV)/pass

check-floorplan-slice: $(SLICE_BUILD)/place.odb scripts/check_floorplan.py
	@$(FLOORPLAN_CHECK) -- $(SLICE) $(SLICE_BUILD)/place.def

test-check-floorplan: scripts/check_floorplan.py tests/cases/floorplan/bad_slice.def
	@if $(FLOORPLAN_CHECK) --signal-layers M2-M7 --chains 2 -- $(SLICE) tests/cases/floorplan/bad_slice.def; then \
	  echo "check_floorplan passed a bad layout"; exit 1; \
	else echo "check_floorplan refused the bad layout, as it must"; fi

ci-slice: $(SLICE_BUILD)/checks_func.log $(SLICE_BUILD)/checks_shift.log $(SLICE_EQUIV)/pass \
    check-floorplan-slice test-check-floorplan

# Sign-off's early run on the placed slice: constraints against the locked
# limits in every mode, and the taps
.PHONY: early-slice
early-slice: $(SLICE_BUILD)/place.odb
	signoff run signoff/bin_slice.toml --early $(SLICE_BUILD)/place.def

# Sign-off of the finished slice at both grades, with its views for the top.
# SIGNOFF_ARGS passes --record or --release to every level's runs.
.PHONY: signoff-slice
signoff-slice: $(SLICE_BUILD)/final.gds views-slice $(GRADE_DESIGNS)
	signoff run signoff/bin_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	signoff run signoff/bin_slice_1200.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# Placed cells by the step and the cause that made them (scripts/cell_census.py):
# the stages' DEFs, and each hold buffer's path at the fast corner in both modes
.PHONY: census-slice
census-slice: $(SLICE_BUILD)/reports/census.txt

$(SLICE_BUILD)/reports/hold_paths.txt: $(SLICE_BUILD)/final.odb scripts/hold_census.tcl $(SLICE_SDC_ALL)
	@mkdir -p $(@D)
	@CENSUS_THREADS=$(PNR_THREADS) CENSUS_LIBS_FAST='$(SLICE_FAST_LIBS)' CENSUS_DB=$(SLICE_BUILD)/final.odb \
	  CENSUS_SPEF=$(SLICE_BUILD)/views/bin_slice.spef CENSUS_SDC_FUNC=$(SLICE_SDC_FUNC) CENSUS_SDC_SHIFT=$(SLICE_SDC_SHIFT) \
	  CENSUS_OUT=$@.part $(PNR_RUN) scripts/hold_census.tcl > $(SLICE_BUILD)/hold_census.log 2>&1 \
	  || { tail -20 $(SLICE_BUILD)/hold_census.log; exit 1; }
	@mv $@.part $@

$(SLICE_BUILD)/reports/census.txt: $(SLICE_BUILD)/reports/hold_paths.txt scripts/cell_census.py
	@python3 scripts/cell_census.py --level $(SLICE) --netlist $(SLICE_BUILD)/synth.v \
	  --stages $(foreach s,place cts route eco final,$(s)=$(SLICE_BUILD)/$(s).def) \
	  --hold-paths $< > $@.part || { cat $@.part; rm -f $@.part; exit 1; }
	@mv $@.part $@ && cat $@

.PHONY: clean-slice
clean-slice:
	rm -rf $(SLICE_BUILD) $(SLICE_768)

# ----------------------------------------------------------------------------
# The 1.2 GHz grade's design files: the 1.125 GHz ones with only the clock
# periods changed, so that the bench and the power run take the grade's clock

.PHONY: grade-designs
grade-designs: $(GRADE_DESIGNS)

$(BUILD)/designs/bin_slice_1200.json: designs/bin_slice.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $(addprefix --period ,$(filter clk=%,$(GRADE_PERIODS))) $< $@

$(BUILD)/designs/binner_1200.json: designs/binner.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $(addprefix --period ,$(GRADE_PERIODS)) $< $@

# ----------------------------------------------------------------------------
# Binner top

-include flow/top.mk
-include flow/own.mk
-include flow/handoff.mk
-include flow/handoff_docs.mk

# ----------------------------------------------------------------------------
# Project tests: every bench run on the RTL, the anti-diagonal run at 768 tiles
# a slice, and the floorplan check refusing its bad case

.PHONY: test bench bench-768
test: model-check bench bench-768 test-check-floorplan test-port-gates test-class-skew-lines test-hold-gap

bench:
	tb/run_bench.sh

# The anti-diagonal run at 768 tiles a slice, on a private copy of the RTL whose
# configuration says 768 and on its own case file. The pending lists name runs at
# 1,024 tiles, so none of them excuses a failure here.
BENCH_768 := $(BUILD)/bench_768
bench-768:
	@rm -rf $(BENCH_768)/rtl $(BENCH_768)/cases && mkdir -p $(BENCH_768)/rtl $(BENCH_768)/cases
	@cp rtl/*.v $(BENCH_768)/rtl/
	@sed 's/^`define TILES_PER_SLICE .*/`define TILES_PER_SLICE 768/' rtl/binner_config.vh \
	  > $(BENCH_768)/rtl/binner_config.vh
	@grep -q '^`define TILES_PER_SLICE 768$$' $(BENCH_768)/rtl/binner_config.vh \
	  || { echo "rtl/binner_config.vh has no TILES_PER_SLICE line to set to 768"; exit 1; }
	python3 model/gen_cases.py --tiles-per-slice 768 --out $(BENCH_768)/cases --only anti_diagonal
	BENCH_RTL=$(BENCH_768)/rtl BENCH_BUILD=$(BENCH_768)/tb BENCH_CASES=$(BENCH_768)/cases \
	  BENCH_TESTS=anti_diagonal BENCH_PENDING= tb/run_bench.sh

.PHONY: model-check
model-check:
	python3 model/check_model.py

# ----------------------------------------------------------------------------
# Sign-off of both levels at both grades from a clean checkout: the slice
# first, since each top's run needs its grade's passed slice run on the same
# GDS, then the top, then the project's own checks at both periods, and last
# the top's clock skew by class and its hold gap at FF and SS to both grades'
# runs

.PHONY: signoff
signoff:
	$(MAKE) signoff-slice
	$(MAKE) signoff-top
	$(MAKE) signoff-own
	$(MAKE) skew-top
	$(MAKE) hold-gap-top GAP_RUN=binner
	$(MAKE) hold-gap-top GAP_RUN=binner_1200

.PHONY: help
help:
	@echo "synth-slice        synthesis of the slice (synth-slice-768: trial count at 768 tiles)"
	@echo "floorplan-slice    outline, scan flops, macros, pins, taps and power grid"
	@echo "place-slice        placement, scan chains, repair, and a picture"
	@echo "cts-slice          clock tree, with repair at the slow and fast corners"
	@echo "route-slice        global and detailed route, and a picture"
	@echo "finish-slice       fill, final database, netlist and parasitics"
	@echo "gds-slice          the slice's stream with the kit's cells"
	@echo "gds-image-slice    picture of the slice's stream: macros, ports and M1 to M3"
	@echo "views-slice        abstract and timing views of the finished slice for the top"
	@echo "ci-slice           flow checks, equivalence and floorplan targets of the placed slice"
	@echo "early-slice        sign-off's early run on the placed slice"
	@echo "signoff-slice      sign-off of the finished slice at both grades"
	@echo "eco-slice          repair on extracted wires and an incremental route of the routed slice"
	@echo "run-slice          SCRIPT=file.tcl against a saved stage (STAGE=place)"
	@echo "synth-top          synthesis of the top on the slice's slow view"
	@echo "floorplan-top      die from the slice, slices, SRAMs, keep-out, pins, grid (bumps-top: bump points)"
	@echo "place-top          placement, scan chains and a picture"
	@echo "groute-top         global route and the congestion maps"
	@echo "gds-top            tree, route, ECO, finish and the stream with the slices merged"
	@echo "gds-image-top      picture of the merged stream"
	@echo "signoff-top        sign-off of the assembled design at both grades"
	@echo "signoff-own        the project's own checks of both levels at both periods"
	@echo "equiv-top          equivalence of the top's final netlist against its RTL"
	@echo "signoff-port-gates the fabric's and the link's inputs: no clock-gate enable, at most six logic cells"
	@echo "census-slice       placed cells of the finished slice by stage and cause (census-top: the top)"
	@echo "skew-top           clock skew of the top's hold paths by class (SKEW_STAGE, SKEW_PARASITICS)"
	@echo "hold-gap-top       the flow's hold figures at FF and SS, both modes, against a sign-off run's (GAP_RUN)"
	@echo "signoff            both levels at both grades and the own checks at both periods (SIGNOFF_ARGS=--record)"
	@echo "handoff            hand-off views of both levels, manifest and read-back"
	@echo "test               the model's checks, every bench run, and the floorplan check on its bad case"
	@echo "bench-768          the anti-diagonal run on a copy of the RTL at 768 tiles a slice"
