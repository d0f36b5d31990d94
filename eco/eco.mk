# Release 1.2: the init-done interrupt as a functional ECO on release 1.1's
# routed top. The frozen sources and flow keep building 1.1; the ECO patches
# a copy of the sources, synthesizes it with the frozen settings and edits
# 1.1's final top database. The Makefile includes this file after flow/top.mk.

ECO_BUILD := $(BUILD)/eco
ECO_SRC   := $(ECO_BUILD)/src
ECO_PATCHES ?= eco/rtl.patch eco/tests.patch

# Patched copy of the RTL, the model, the testbench and its cases. The case
# files are written again by the patched model.
ECO_FROZEN := $(wildcard rtl/* model/*.py tb/*.sv tb/*.sh tb/macros/* tests/cases/*.hex)

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_FROZEN) $(ECO_PATCHES)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	@cp -r rtl model tb $(ECO_SRC)/
	@cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@cd $(ECO_SRC) && python3 model/gen_cases.py > gen_cases.log 2>&1 || { tail -20 gen_cases.log; exit 1; }
	@echo "eco sources: $(ECO_PATCHES) applied to a copy in $(ECO_SRC)"
	@touch $@

# The patched RTL, synthesized as the top is, on the slice's slow view
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))

.PHONY: synth-eco
synth-eco: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/synth.v: private SYNTH_LIBS = $(CELL_LIBS) $(TOP_MACRO_LIBS) $(SLICE_LIB_SLOW)
$(ECO_BUILD)/synth.v: private SYNTH_THREADS = $(TOP_THREADS)
$(ECO_BUILD)/synth.v: $(ECO_SRC)/applied $(TOP_SDC_FUNC) $(SLICE_LIB_SLOW) $(SYNTH_SCRIPT) tools/tools.mk
	@mkdir -p $(@D)
	$(call synth_run,$(TOP),$(ECO_RTL),$(ECO_SRC)/rtl,$(TOP_SDC_FUNC),$@,$(ECO_BUILD)/stages) \
	  > $(ECO_BUILD)/synth.log 2>&1 || { tail -30 $(ECO_BUILD)/synth.log; exit 1; }
	@grep -E "$(SYNTH_SUMMARY)" $(ECO_BUILD)/synth.log | tail -1

# The changed registers' input cones, taken from the patched synthesis as an
# edit list for the layout
$(ECO_BUILD)/cones.tcl: $(ECO_BUILD)/synth.v $(TOP_BUILD)/synth.v eco/registers.txt eco/eco_cones.py
	@python3 eco/eco_cones.py --old $(TOP_BUILD)/synth.v --new $(ECO_BUILD)/synth.v \
	  --registers eco/registers.txt --liberty $(TOP_MACRO_LIBS) $(SLICE_LIB_SLOW) --tcl $@.part > $(ECO_BUILD)/cones.log 2>&1 \
	  || { cat $(ECO_BUILD)/cones.log; rm -f $@.part; exit 1; }
	@mv $@.part $@ && cat $(ECO_BUILD)/cones.log

# The ECO on release 1.1's final database
eco_env = $(top_env) ECO_OUT=$(ECO_BUILD) ECO_CONES=$(ECO_BUILD)/cones.tcl ECO_START=$(TOP_BUILD)/final.odb

.PHONY: layout-eco gds-eco
layout-eco: $(ECO_BUILD)/final.odb
gds-eco: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/final.odb: $(TOP_BUILD)/final.odb $(ECO_BUILD)/cones.tcl eco/eco_layout.tcl flow/eco_steps.tcl \
    $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(TOP_HOOKS)
	@echo "eco layout $(TOP)"
	@$(eco_env) $(PNR_RUN) eco/eco_layout.tcl > $(ECO_BUILD)/layout.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/layout.log; exit 1; }
	@grep -E "^(eco:|router violations|worst slack|tns)" $(ECO_BUILD)/layout.log

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.odb $(SLICE_GDS) flow/top_gds.py
	@echo "gds $(TOP) eco"
	@$(KLAYOUT_PYTHON) flow/top_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TOP_LEFS) --cells $(TOP_CELL_GDS) --blocks $(SLICE_GDS) \
	  --allow-empty 'fake(ram|regfile).*' --top $(TOP) $< $@ \
	  > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	@tail -2 $(ECO_BUILD)/gds.log

# Sign-off of the ECO's top
.PHONY: signoff-eco
signoff-eco: $(ECO_BUILD)/final.gds $(TOP_BUILD)/bumps.toml
	signoff run signoff/binner_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# The project's own checks on the ECO's top, with release 1.1's slice: make
# signoff-own runs each of them once more with these settings.
SIGNOFF_ECO_VARS = SIGNOFF_OUT=$(BUILD)/own_eco SIGNOFF_TOP_NETLIST=$(ECO_BUILD)/final.v \
  SIGNOFF_TOP_DEF=$(ECO_BUILD)/final.def SIGNOFF_TOP_SPEF=$(ECO_BUILD)/final.spef \
  SIGNOFF_RTL='$(sort $(ECO_RTL) $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SLICE_RTL)))' \
  SIGNOFF_RTL_INCLUDE=$(ECO_SRC)/rtl SIGNOFF_TOP_REPORT=binner_eco

# The ECO's final netlist against the patched RTL, as make equiv-top proves
# release 1.1's against its own
ECO_EQUIV := $(ECO_BUILD)/equiv

.PHONY: equiv-eco
equiv-eco: $(ECO_EQUIV)/pass

$(ECO_EQUIV)/pass: private SYNTH_LIBS = $(abspath $(TOP_LIBS_SLOW))
$(ECO_EQUIV)/pass: $(ECO_BUILD)/final.odb scripts/netlist_drop_outputs.py
	@rm -rf $(ECO_EQUIV) && mkdir -p $(ECO_EQUIV)/in
	@echo "equivalence $(TOP) eco"
	@$(call ref_run,$(TOP),$(ECO_RTL),$(ECO_SRC)/rtl,scan_out,$(ECO_EQUIV)/in/ref.v) \
	  > $(ECO_EQUIV)/ref.log 2>&1 || { tail -20 $(ECO_EQUIV)/ref.log; exit 1; }
	@python3 scripts/netlist_drop_outputs.py $(ECO_BUILD)/final.v $(ECO_EQUIV)/in/net.v --port scan_out
	@cp -r $(ECO_BUILD)/stages $(ECO_EQUIV)/in/stages
	@$(call equiv_job,$(ECO_EQUIV)/job.yaml,$(TOP),clk ctrl_clk,scan_en: 0$(comma) test_mode: 0)
	@$(call equiv_run,$(ECO_EQUIV)) || { tail -20 $(ECO_EQUIV)/run.log; exit 1; }
	@grep -o "Verdict: [A-Z]*[^:]*" $(ECO_EQUIV)/run.log && touch $@

# The integration notes' tables from the ECO's top: the flat timing of the
# slice budgets and the scan chains of its own checks
.PHONY: doc-tables-eco
doc-tables-eco:
	$(MAKE) doc-tables $(SIGNOFF_ECO_VARS)
