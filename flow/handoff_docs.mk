# Tables of the hand-off from the final databases: pins, macros and the
# slack on each side of the slice ports. The Makefile includes this file
# after flow/top.mk and flow/own.mk.

DOCS_OUT  := $(BUILD)/handoff
DOCS_LEFS  = $(SLICE_MACRO_LEFS) $(TOP_MACRO_LEFS)
DOCS_RUN  ?= the final run
docs_macro_table = python3 scripts/macro_table.py --top-def $(TOP_BUILD)/final.def \
  --slice-def $(SLICE_BUILD)/final.def --lef $(DOCS_LEFS)

.PHONY: handoff-docs slice-budgets doc-tables
handoff-docs: $(DOCS_OUT)/macros.csv $(DOCS_OUT)/pins.rst

# Sign-off compares the committed macro table with the one rebuilt here.
signoff-top: $(DOCS_OUT)/macros.csv

$(DOCS_OUT)/macros.csv: $(TOP_BUILD)/final.def $(SLICE_BUILD)/final.def scripts/macro_table.py
	@mkdir -p $(@D)
	@$(docs_macro_table) --outline $(DOCS_OUT)/outline.rst $@

$(DOCS_OUT)/pins.rst: $(TOP_BUILD)/final.def scripts/pin_table.py
	@mkdir -p $(@D)
	@python3 scripts/pin_table.py $< $@

# Flat timing of the final layouts in both modes at both corners, with the
# slack of each slice port group split at the slice boundary, at the period
# that the layout closes at; the scan chains come from the own checks there
DOCS_OWN     ?= $(SIGNOFF_OUT)/$(FLOW_PERIOD_PS)
DOCS_BUDGETS := $(DOCS_OWN)/slice_budgets

# slice_budget MODE,CORNER: one session, its log and report in DOCS_BUDGETS
define slice_budget
$(call signoff_timing_env,slice_budgets,binner,$(1),$(2),$(SIGNOFF_TOP_SDC_$(1))) \
  TIMING_SLICE_SDC=$(SIGNOFF_SLICE_SDC_$(1)) TIMING_OUT=$(DOCS_BUDGETS)/binner_$(1)_$(2).csv \
  $(SIGNOFF_STA) scripts/slice_budgets.tcl > $(DOCS_BUDGETS)/binner_$(1)_$(2).log 2>&1 || status=1; \
  grep -E "^(MISS|slice_budgets )" $(DOCS_BUDGETS)/binner_$(1)_$(2).log;
endef

slice-budgets:
	@mkdir -p $(DOCS_BUDGETS) $(DOCS_OUT); status=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call slice_budget,$(mode),$(corner)))) \
	[ $$status -eq 0 ] && python3 scripts/slice_budgets.py --run "$(DOCS_RUN)" \
	  --output $(DOCS_OUT)/slice_budgets.rst $(DOCS_BUDGETS)/binner_*.csv

# The committed tables that the integration notes include, written again
# from the final databases and the slice budgets above.
doc-tables: $(TOP_BUILD)/final.def $(SLICE_BUILD)/final.def scripts/macro_table.py scripts/pin_table.py \
            scripts/scan_table.py slice-budgets
	@mkdir -p doc/generated
	@$(docs_macro_table) --outline doc/generated/outline.rst doc/generated/macros.csv
	@python3 scripts/pin_table.py $(TOP_BUILD)/final.def doc/generated/pins.rst
	@cp $(DOCS_OUT)/slice_budgets.rst doc/generated/slice_budgets.rst
	@python3 scripts/scan_table.py --run "$(DOCS_RUN)" $(DOCS_OWN)/scan_shift/binner/chains.csv \
	  doc/generated/scan_chains.rst
