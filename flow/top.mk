# Binner top: synthesis, floorplan, placement and global route. The Makefile
# includes this file after tools/tools.mk.

TOP       := binner
TOP_BUILD := $(BUILD)/top

TOP_RTL := rtl/binner.v rtl/input_link.v rtl/block_gatherer.v rtl/coverage_engine.v \
           rtl/crossbar.v rtl/close_sequencer.v rtl/frame_control.v rtl/chunk_allocator.v \
           rtl/tag_table.v rtl/entry_merge.v rtl/entry_queue.v rtl/axi_write_master.v \
           rtl/reg_block.v rtl/reset_sync.v rtl/clock_gate.v rtl/clock_mux.v \
           rtl/staging_ram.v rtl/queue_ram.v
TOP_SDC_FUNC  := constraints/binner_func.sdc
TOP_SDC_SHIFT := constraints/binner_shift.sdc

# Slice views: the abstract and a timing view for each corner
SLICE_VIEWS    ?= $(SLICE_BUILD)/views
SLICE_LEF      ?= $(SLICE_VIEWS)/bin_slice.lef
SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/bin_slice_slow.lib
SLICE_INSERTION_SLOW ?= $(SLICE_VIEWS)/bin_slice_slow.insertion
SLICE_INSERTION_FAST ?= $(SLICE_VIEWS)/bin_slice_fast.insertion
SLICE_LIB_FAST ?= $(SLICE_VIEWS)/bin_slice_fast.lib

# The SRAM macros have one typical view, which serves both corners.
TOP_MACROS     := fakeram7_64x256 fakeram_256x64
TOP_MACRO_LIBS  = $(foreach m,$(TOP_MACROS),$(KIT_LIB)/$(m).lib)
TOP_MACRO_LEFS  = $(foreach m,$(TOP_MACROS),$(KIT_LEF)/$(m).lef)
TOP_LIBS_SLOW   = $(CELL_LIBS) $(TOP_MACRO_LIBS) $(SLICE_LIB_SLOW)
TOP_LIBS_FAST   = $(subst _SS_,_FF_,$(CELL_LIBS)) $(TOP_MACRO_LIBS) $(SLICE_LIB_FAST)
TOP_LEFS        = $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) $(TOP_SLICE_LEF)

# The top's router takes a copy of the slice's abstract whose pins can be
# reached from outside, cut to the slice's own shapes at its edges.
SLICE_GDS      ?= $(SLICE_BUILD)/final.gds
TOP_SLICE_LEF  := $(TOP_BUILD)/bin_slice.lef
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(TOP_SLICE_LEF): $(SLICE_LEF) $(SLICE_GDS) flow/top_slice_lef.py
	@mkdir -p $(@D)
	@$(KLAYOUT_PYTHON) flow/top_slice_lef.py --gds $(SLICE_GDS) $(SLICE_LEF) $@

# Eight threads for the top's stages and its synthesis. A stage repeats
# exactly only at the same count.
TOP_THREADS ?= 8
# Settings of the place-and-route tool for the top's stages, if any, are kept
# with the tools and sourced after each stage's constraints.
TOP_HOOKS   := $(wildcard tools/top_hooks.tcl)

top_env = TOP_THREADS=$(TOP_THREADS) TOP_HOOKS='$(TOP_HOOKS)' PLATFORM_DIR=$(PLATFORM_DIR) \
  TOP_LIBS_SLOW='$(TOP_LIBS_SLOW)' TOP_LIBS_FAST='$(TOP_LIBS_FAST)' TOP_LEFS='$(TOP_LEFS)' \
  TOP_NETLIST=$(TOP_BUILD)/synth.v TOP_SDC=$(TOP_SDC_FUNC) TOP_SDC_SHIFT=$(TOP_SDC_SHIFT) \
  TOP_DONT_USE='$(PNR_DONT_USE)' TOP_SLICE_INSERTION=$(SLICE_INSERTION_SLOW) \
  TOP_SLICE_INSERTION_FAST=$(SLICE_INSERTION_FAST) TOP_OUT=$(TOP_BUILD)

# run_top STAGE: one stage script, its log kept beside its results
define run_top
	@mkdir -p $(TOP_BUILD); echo "$(1) $(TOP)"; $(top_env) $(PNR_RUN) flow/top_$(1).tcl > $(TOP_BUILD)/$(1).log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/$(1).log; exit 1; }
endef

.PHONY: synth-top floorplan-top place-top groute-top
synth-top: $(TOP_BUILD)/synth.v
floorplan-top: $(TOP_BUILD)/floorplan.odb
place-top: $(TOP_BUILD)/place.odb $(TOP_BUILD)/place.png
groute-top: $(TOP_BUILD)/groute.odb $(TOP_BUILD)/congestion.png

# The slices stand as cells of their slow view.
$(TOP_BUILD)/synth.v: private SYNTH_LIBS = $(CELL_LIBS) $(TOP_MACRO_LIBS) $(SLICE_LIB_SLOW)
$(TOP_BUILD)/synth.v: private SYNTH_THREADS = $(TOP_THREADS)
$(TOP_BUILD)/synth.v: $(TOP_RTL) rtl/binner_config.vh $(TOP_SDC_FUNC) constraints/period.tcl $(SLICE_LIB_SLOW) \
    $(SYNTH_SCRIPT) tools/tools.mk flow/top.mk $(FLOW_PERIOD)
	@mkdir -p $(@D)
	$(call synth_run,$(TOP),$(TOP_RTL),rtl,$(TOP_SDC_FUNC),$@,$(TOP_BUILD)/stages) \
	  > $(TOP_BUILD)/synth.log 2>&1 || { tail -30 $(TOP_BUILD)/synth.log; exit 1; }
	@grep -E "$(SYNTH_SUMMARY)" $(TOP_BUILD)/synth.log | tail -1

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) \
    flow/top_floorplan.tcl flow/top_setup.tcl flow/top_pins.tcl constraints/pins/binner.tcl flow/top_pdn.tcl flow/scan_swap.tcl \
    $(TOP_HOOKS)
	$(call run_top,floorplan)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/floorplan.odb flow/top_place.tcl flow/scan_stitch.tcl $(TOP_HOOKS)
	$(call run_top,place)

$(TOP_BUILD)/groute.odb: $(TOP_BUILD)/place.odb flow/top_groute.tcl
	$(call run_top,groute)

# Pictures come from the open tools, which read the DEF.
$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.odb flow/top_image.tcl
	@$(top_env) IMAGE_DEF=$(TOP_BUILD)/place.def IMAGE_FILE=$(abspath $@) \
	  $(VIEWER_RUN) flow/top_image.tcl > $(TOP_BUILD)/place_image.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/place_image.log; exit 1; }

$(TOP_BUILD)/congestion.png: $(TOP_BUILD)/groute.odb flow/top_congestion.tcl
	@$(top_env) IMAGE_DEF=$(TOP_BUILD)/groute.def IMAGE_FILE=$(abspath $@) \
	  $(VIEWER_RUN) flow/top_congestion.tcl > $(TOP_BUILD)/congestion_image.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/congestion_image.log; exit 1; }

# Sign-off's early run on the placed top: constraints and taps in every mode
.PHONY: early-top
early-top: $(TOP_BUILD)/place.odb
	signoff run signoff/binner.toml --early $(TOP_BUILD)/place.def

# Clock trees, routing and the finished top, timed at the slow and fast
# corners from the tree on
.PHONY: cts-top route-top finish-top gds-top clock-report-top test-clock-report
cts-top: $(TOP_BUILD)/cts.odb
route-top: $(TOP_BUILD)/route.odb
finish-top: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.png clock-report-top
gds-top: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/groute.odb flow/top_cts.tcl flow/scan_stitch.tcl flow/scan_restitch.tcl $(TOP_SDC_FUNC) $(TOP_HOOKS) \
    $(SLICE_INSERTION_SLOW) $(SLICE_INSERTION_FAST)
	$(call run_top,cts)
	@grep -E "^(worst slack|tns)" $(TOP_BUILD)/cts.log | tail -3

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/cts.odb flow/top_route.tcl $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(TOP_HOOKS)
	$(call run_top,route)
	@grep -E "^(router violations|Design area)" $(TOP_BUILD)/route.log

# Repair on extracted wires and an incremental route of the touched nets
.PHONY: eco-top
eco-top: $(TOP_BUILD)/eco.odb

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/route.odb flow/top_eco.tcl flow/eco_steps.tcl $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) \
    $(TOP_HOOKS)
	$(call run_top,eco)
	@grep -E "^(gap [a-z_]+ [a-z]+:|router violations|worst slack|tns)" $(TOP_BUILD)/eco.log

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/eco.odb flow/top_finish.tcl $(TOP_SDC_FUNC)
	$(call run_top,finish)
	@grep -E "^(worst slack|tns)" $(TOP_BUILD)/finish.log | tail -3

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef \
    $(TOP_BUILD)/reports/clock_arrivals.rpt: $(TOP_BUILD)/final.odb

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.odb flow/top_image.tcl
	@$(top_env) IMAGE_DEF=$(TOP_BUILD)/final.def IMAGE_FILE=$(abspath $@) \
	  $(VIEWER_RUN) flow/top_image.tcl > $(TOP_BUILD)/final_image.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/final_image.log; exit 1; }

# The final netlist against the RTL in functional mode, with the scan
# outputs taken off both. The slices and the SRAMs are compared at their pins
# as cells of their views, so the slice's own logic is left to its own check.
TOP_EQUIV := $(TOP_BUILD)/equiv

.PHONY: equiv-top
equiv-top: $(TOP_EQUIV)/pass

# The libraries are private to this rule, so that a slice built on its way
# keeps its own, and absolute, since the checker runs in the job's folder.
$(TOP_EQUIV)/pass: private SYNTH_LIBS = $(abspath $(TOP_LIBS_SLOW))
$(TOP_EQUIV)/pass: $(TOP_BUILD)/final.odb scripts/netlist_drop_outputs.py
	@rm -rf $(TOP_EQUIV) && mkdir -p $(TOP_EQUIV)/in
	@echo "equivalence $(TOP)"
	@$(call ref_run,$(TOP),$(TOP_RTL),rtl,scan_out,$(TOP_EQUIV)/in/ref.v) \
	  > $(TOP_EQUIV)/ref.log 2>&1 || { tail -20 $(TOP_EQUIV)/ref.log; exit 1; }
	@python3 scripts/netlist_drop_outputs.py $(TOP_BUILD)/final.v $(TOP_EQUIV)/in/net.v --port scan_out
	@cp -r $(TOP_BUILD)/stages $(TOP_EQUIV)/in/stages
	@$(call equiv_job,$(TOP_EQUIV)/job.yaml,$(TOP),clk ctrl_clk,scan_en: 0$(comma) test_mode: 0)
	@$(call equiv_run,$(TOP_EQUIV)) || { tail -20 $(TOP_EQUIV)/run.log; exit 1; }
	@grep -o "Verdict: [A-Z]*[^:]*" $(TOP_EQUIV)/run.log && touch $@

# Clock insertion and skew at the top, by group of clock pins
CLOCK_REPORT = python3 scripts/clock_report.py --slice-lib slow=$(SLICE_LIB_SLOW) --slice-lib fast=$(SLICE_LIB_FAST)

$(TOP_BUILD)/reports/clock.txt: $(TOP_BUILD)/reports/clock_arrivals.rpt scripts/clock_report.py
	@$(CLOCK_REPORT) $< > $@.part || { cat $@.part; rm -f $@.part; exit 1; }
	@mv $@.part $@ && cat $@

clock-report-top: $(TOP_BUILD)/reports/clock.txt

# The report script must refuse a missing report
test-clock-report: scripts/clock_report.py
	@if $(CLOCK_REPORT) $(TOP_BUILD)/reports/no_such_report.rpt > /dev/null 2>&1; then \
	  echo "clock_report passed without a report"; exit 1; \
	else echo "clock_report refused a missing report, as it must"; fi

# The stream: the kit's cell layouts and each slice's own GDS in place of
# their LEF views. The SRAMs have no layout and stay empty, taken by their
# LEF pins.
TOP_CELL_GDS := $(foreach t,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(t)_220121a.gds)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.odb $(SLICE_GDS) flow/top_gds.py
	@echo "gds $(TOP)"
	@$(KLAYOUT_PYTHON) flow/top_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TOP_LEFS) --cells $(TOP_CELL_GDS) --blocks $(SLICE_GDS) \
	  --allow-empty 'fake(ram|regfile).*' --top $(TOP) $< $@ \
	  > $(TOP_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/gds.log; exit 1; }
	@tail -2 $(TOP_BUILD)/gds.log

# Sign-off of the assembled design, and its timing alone between layouts
SIGNOFF_CORES ?= $(TOP_THREADS)
.PHONY: signoff-top slack-top bumps-top
signoff-top: $(TOP_BUILD)/final.gds $(TOP_BUILD)/bumps.toml clock-report-top $(GRADE_DESIGNS)
	signoff run signoff/binner.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	signoff run signoff/binner_1200.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# Supply points of the drop analysis, from the bump rule and the floorplan's
# M9 straps. Sign-off compares them with the committed copy, which
# 'make bumps-top' renews after the floorplan changes.
bumps-top: $(TOP_BUILD)/bumps.toml
	cp $< signoff/binner_bumps.toml

$(TOP_BUILD)/floorplan.def: $(TOP_BUILD)/floorplan.odb

$(TOP_BUILD)/bumps.toml: $(TOP_BUILD)/floorplan.def scripts/bump_points.py
	python3 scripts/bump_points.py $< $@

# SLACK_GRADE=_1200 judges it at the faster grade
SLACK_GRADE ?=
slack-top: $(TOP_BUILD)/final.odb $(GRADE_DESIGNS)
	signoff run signoff/binner$(SLACK_GRADE).toml -j $(SIGNOFF_CORES) --only slack,electrical --out $(BUILD)/signoff/top_slack$(SLACK_GRADE)

# Any script against a saved stage: make run-top SCRIPT=file.tcl [TOP_STAGE=cts]
TOP_STAGE ?= place
.PHONY: run-top
run-top:
	@$(top_env) TOP_IN_DB=$(TOP_BUILD)/$(TOP_STAGE).odb $(PNR_RUN) $(SCRIPT)

# Picture of the merged stream, with the slices' own cells and wires
.PHONY: gds-image-top
gds-image-top: $(TOP_BUILD)/final_gds.png

$(TOP_BUILD)/final_gds.png: $(TOP_BUILD)/final.gds scripts/gds_image.py
	@$(KLAYOUT_PYTHON) scripts/gds_image.py --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --width 1000 \
	  --show M2 M3 M4 M5 M6 M7 -- $< $@

# Placed cells by the step and the cause that made them (scripts/cell_census.py):
# the stages' DEFs, and each hold buffer's path at the fast corner in both modes
.PHONY: census-top
census-top: $(TOP_BUILD)/reports/census.txt

$(TOP_BUILD)/reports/hold_paths.txt: $(TOP_BUILD)/final.odb scripts/hold_census.tcl $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT)
	@mkdir -p $(@D)
	@CENSUS_THREADS=$(TOP_THREADS) CENSUS_LIBS_FAST='$(TOP_LIBS_FAST)' CENSUS_DB=$(TOP_BUILD)/final.odb \
	  CENSUS_SPEF=$(TOP_BUILD)/final.spef CENSUS_SDC_FUNC=$(TOP_SDC_FUNC) CENSUS_SDC_SHIFT=$(TOP_SDC_SHIFT) \
	  CENSUS_OUT=$@.part $(PNR_RUN) scripts/hold_census.tcl > $(TOP_BUILD)/hold_census.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/hold_census.log; exit 1; }
	@mv $@.part $@

$(TOP_BUILD)/reports/census.txt: $(TOP_BUILD)/reports/hold_paths.txt scripts/cell_census.py
	@python3 scripts/cell_census.py --level $(TOP) --netlist $(TOP_BUILD)/synth.v \
	  --stages $(foreach s,place cts route eco final,$(s)=$(TOP_BUILD)/$(s).def) \
	  --hold-paths $< > $@.part || { cat $@.part; rm -f $@.part; exit 1; }
	@mv $@.part $@ && cat $@

# Clock skew of the hold paths by class (scripts/class_skew.tcl and .py): one
# session a corner on the finished top and its parasitics. SKEW_STAGE=cts
# with SKEW_PARASITICS=global_routing measures the tree stage on the route
# stage's estimates.
SKEW_STAGE       ?= final
SKEW_PARASITICS  ?= $(TOP_BUILD)/final.spef
skew_out          = $(TOP_BUILD)/reports/class_skew_$(SKEW_STAGE)
skew_run = CLK_PERIOD_PS=$(CLK_PERIOD_PS) PLATFORM_DIR=$(PLATFORM_DIR) SKEW_THREADS=4 SKEW_HOOKS='$(TOP_HOOKS)' \
  SKEW_DB=$(TOP_BUILD)/$(SKEW_STAGE).odb SKEW_PARASITICS=$(SKEW_PARASITICS) \
  SKEW_SDC_FUNC=$(TOP_SDC_FUNC) SKEW_SDC_SHIFT=$(TOP_SDC_SHIFT)

.PHONY: skew-top test-class-skew
skew-top: $(TOP_BUILD)/$(SKEW_STAGE).odb scripts/class_skew.tcl scripts/class_skew.py
	@mkdir -p $(TOP_BUILD)/reports
	@$(skew_run) SKEW_CORNER=fast SKEW_LIBS='$(TOP_LIBS_FAST)' SKEW_OUT=$(skew_out)_fast.txt \
	  $(PNR_RUN) scripts/class_skew.tcl > $(skew_out)_fast.log 2>&1 & \
	$(skew_run) SKEW_CORNER=slow SKEW_LIBS='$(TOP_LIBS_SLOW)' SKEW_OUT=$(skew_out)_slow.txt \
	  $(PNR_RUN) scripts/class_skew.tcl > $(skew_out)_slow.log 2>&1; slow=$$?; wait $$!; fast=$$?; \
	  if [ $$fast -ne 0 ] || [ $$slow -ne 0 ]; then tail -3 $(skew_out)_fast.log $(skew_out)_slow.log; exit 1; fi
	@python3 scripts/class_skew.py --title "$(TOP) $(SKEW_STAGE), $(notdir $(SKEW_PARASITICS))" \
	  $(skew_out)_fast.txt $(skew_out)_slow.txt > $(skew_out).part && mv $(skew_out).part $(skew_out).txt \
	  && cat $(skew_out).txt

# The measurement must refuse a database without a clock tree (the placed
# top) and a file of ends that it cannot read
test-class-skew: $(TOP_BUILD)/place.odb scripts/class_skew.tcl scripts/class_skew.py
	@if $(skew_run) SKEW_DB=$(TOP_BUILD)/place.odb SKEW_PARASITICS=placement SKEW_CORNER=fast \
	    SKEW_LIBS='$(TOP_LIBS_FAST)' SKEW_OUT=$(TOP_BUILD)/reports/class_skew_place.txt \
	    $(PNR_RUN) scripts/class_skew.tcl > $(TOP_BUILD)/class_skew_place.log 2>&1; then \
	  echo "class_skew measured a database without a clock tree"; exit 1; \
	else grep "class_skew:" $(TOP_BUILD)/class_skew_place.log; fi
	@$(MAKE) --no-print-directory test-class-skew-lines

.PHONY: test-class-skew-lines
test-class-skew-lines: scripts/class_skew.py tests/cases/class_skew/bad_line.txt
	@if python3 scripts/class_skew.py tests/cases/class_skew/bad_line.txt > /dev/null 2>&1; then \
	  echo "class_skew.py read a line that it cannot parse"; exit 1; \
	else echo "class_skew.py refused a line that it cannot parse, as it must"; fi

# The gap between the flow's hold figures and the sign-off's at FF and at SS,
# in both modes (scripts/hold_gap.py): the ends that a sign-off run of the top
# lists against this layout's own extraction, each corner from its own
# session of the skew measurement. GAP_RUN names the run's folder.
GAP_RUN ?= binner
.PHONY: hold-gap-top test-hold-gap
hold-gap-top: scripts/hold_gap.py
	@test -f $(skew_out)_fast.txt -a -f $(skew_out)_slow.txt || { echo "hold-gap-top: run make skew-top first"; exit 1; }
	@python3 scripts/hold_gap.py --timing $(BUILD)/signoff/$(GAP_RUN)/timing \
	  --flow FF=$(skew_out)_fast.txt --flow SS=$(skew_out)_slow.txt \
	  --title "$(GAP_RUN) against $(notdir $(SKEW_PARASITICS))" > $(TOP_BUILD)/reports/hold_gap_$(GAP_RUN).part \
	  || { cat $(TOP_BUILD)/reports/hold_gap_$(GAP_RUN).part; exit 1; }
	@mv $(TOP_BUILD)/reports/hold_gap_$(GAP_RUN).part $(TOP_BUILD)/reports/hold_gap_$(GAP_RUN).txt
	@cat $(TOP_BUILD)/reports/hold_gap_$(GAP_RUN).txt

# The gap script must read a well-formed pair of reports at both corners, and
# refuse a path that it cannot read at FF or at SS, and a file of ends given
# for the wrong corner
HOLD_GAP_CASES := tests/cases/hold_gap
HOLD_GAP_TEST  := $(BUILD)/test_hold_gap
HOLD_GAP_FF    := tests/cases/class_skew/ends.txt
HOLD_GAP_SS    := tests/cases/class_skew/ends_slow.txt
hold_gap_test   = python3 scripts/hold_gap.py --timing $(HOLD_GAP_TEST)/$(1) --flow FF=$(HOLD_GAP_FF) \
  --flow SS=$(2) > $(HOLD_GAP_TEST)/$(3).log 2>&1

test-hold-gap: scripts/hold_gap.py $(HOLD_GAP_CASES)/hold.rpt $(HOLD_GAP_CASES)/no_slack.rpt $(HOLD_GAP_FF) $(HOLD_GAP_SS)
	@rm -rf $(HOLD_GAP_TEST)
	@for case in good FF SS; do for mode in func shift; do for corner in FF SS; do \
	  mkdir -p $(HOLD_GAP_TEST)/$$case/$$mode/$$corner; \
	  report=$(HOLD_GAP_CASES)/hold.rpt; [ $$case = $$corner ] && report=$(HOLD_GAP_CASES)/no_slack.rpt; \
	  cp $$report $(HOLD_GAP_TEST)/$$case/$$mode/$$corner/hold.rpt; done; done; done
	@$(call hold_gap_test,good,$(HOLD_GAP_SS),good) \
	  || { cat $(HOLD_GAP_TEST)/good.log; echo "hold_gap.py refused well-formed reports"; exit 1; }
	@for corner in FF SS; do \
	  if $(call hold_gap_test,$$corner,$(HOLD_GAP_SS),bad_$$corner) \
	      || ! grep -q "/$$corner/hold.rpt: path 1 has no" $(HOLD_GAP_TEST)/bad_$$corner.log; then \
	    cat $(HOLD_GAP_TEST)/bad_$$corner.log; echo "hold_gap.py did not refuse a path without an end or slack at $$corner"; exit 1; \
	  else echo "hold_gap.py refused a path without an end or slack at $$corner, as it must"; fi; done
	@if $(call hold_gap_test,good,$(HOLD_GAP_FF),swapped) \
	    || ! grep -q "not of the slow corner" $(HOLD_GAP_TEST)/swapped.log; then \
	  cat $(HOLD_GAP_TEST)/swapped.log; echo "hold_gap.py did not refuse the fast corner's ends given for SS"; exit 1; \
	else echo "hold_gap.py refused the fast corner's ends given for SS, as it must"; fi
