# Hand-off views of the slice and the binner for chip integration, and their
# read-back. The Makefile includes this file after flow/top.mk.
#
# Every view comes from the final files of its level, which any of the
# HANDOFF_* inputs below can replace on the command line.

HANDOFF         ?= $(BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_THREADS ?= 4
OPENROAD        ?= openroad
HANDOFF_STA      = $(OPENROAD) -no_init -no_splash -exit
HANDOFF_MODEL    = $(PNR_RUN)

HANDOFF_SLICE_DEF   ?= $(SLICE_BUILD)/final.def
HANDOFF_SLICE_GDS   ?= $(SLICE_BUILD)/final.gds
HANDOFF_SLICE_VIEWS ?= $(SLICE_BUILD)/views
HANDOFF_TOP_DB      ?= $(TOP_BUILD)/final.odb
HANDOFF_TOP_DEF     ?= $(TOP_BUILD)/final.def
HANDOFF_TOP_GDS     ?= $(TOP_BUILD)/final.gds
HANDOFF_TOP_RUN     ?= binner
HANDOFF_TOP_SDC     ?= $(TOP_SDC_FUNC)
HANDOFF_TOP_SLICE   ?= $(TOP_SLICE_LEF)

HANDOFF_LEVELS  := bin_slice binner
HANDOFF_CORNERS := slow typical fast
# func1200 is the functional mode of the 1.2 GHz grade: the same constraints
# at the grade's core period
HANDOFF_MODES   := func func1200 shift
handoff_period_func     := 889
handoff_period_func1200 := 833
handoff_period_shift    := 889

# Corners: the kit's cell libraries and sign-off's name of each
handoff_cells_slow    = $(CELL_LIBS)
handoff_cells_typical = $(subst _SS_,_TT_,$(CELL_LIBS))
handoff_cells_fast    = $(subst _SS_,_FF_,$(CELL_LIBS))
handoff_signoff_slow    := SS
handoff_signoff_typical := TT
handoff_signoff_fast    := FF

# Extraction as sign-off runs it: the platform's rules, and the cut
# resistances (ohm) that sign-off gives the via layers, which the platform's
# own set-up leaves to set_layer_rc.
HANDOFF_RULES    := $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_CUT_OHMS := V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3

# Levels: the LEF files that the final DEF was written against, the macros'
# libraries, the SDC files, and the layers that the abstract must block
handoff_lefs_bin_slice    = $(TECH_LEF) $(CELL_LEFS) $(SLICE_MACRO_LEFS)
handoff_lefs_binner       = $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) $(HANDOFF_TOP_SLICE)
handoff_def_bin_slice     = $(HANDOFF_SLICE_DEF)
handoff_def_binner        = $(HANDOFF_TOP_DEF)
handoff_abstract_bin_slice := 0
handoff_abstract_binner    := 1
handoff_sdc_bin_slice_func     = $(SLICE_SDC_FUNC)
handoff_sdc_bin_slice_func1200 = $(SLICE_SDC_FUNC)
handoff_sdc_bin_slice_shift    = $(SLICE_SDC_SHIFT)
handoff_sdc_binner_func        = $(TOP_SDC_FUNC)
handoff_sdc_binner_func1200    = $(TOP_SDC_FUNC)
handoff_sdc_binner_shift       = $(TOP_SDC_SHIFT)
handoff_obs_bin_slice := M1 M2 M3 M4 M5 M6
handoff_obs_binner    := M1 M2 M3 M4 M5 M6 M7

# The die's keep-out at the south-west corner (um), which the abstract must block
handoff_keepout_binner := 0 0 30 30

# handoff_libs LEVEL,CORNER: the libraries that time a level at a corner,
# the binner with its slices as cells of their hand-off models
handoff_libs = $(handoff_cells_$(2)) $(if $(filter binner,$(1)),$(TOP_MACRO_LIBS) \
  $(HANDOFF)/bin_slice/bin_slice_$(2).lib,$(SLICE_MACRO_LIBS))

HANDOFF_VIEWS = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/$(level),\
  .gds .lef .v _physical.v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef \
  $(foreach mode,$(HANDOFF_MODES),_$(mode)_$(corner).sdc))))

.PHONY: handoff handoff-views handoff-readback clean-handoff test-handoff test-handoff-gds test-handoff-abstract
handoff: handoff-views $(HANDOFF)/manifest.txt $(HANDOFF)/readback.rst
handoff-views: $(HANDOFF_VIEWS)
handoff-readback: $(HANDOFF)/readback.rst

# ----------------------------------------------------------------------------
# Netlists with and without the physical-only cells, parasitics, and the
# top's abstract, one session a level

handoff_export_env = HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_WORK=$(HANDOFF_WORK) \
  HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_CUT_OHMS='$(HANDOFF_CUT_OHMS)' HANDOFF_SPEF_CORNERS='$(HANDOFF_CORNERS)'

$(HANDOFF)/%/export.done: flow/handoff_export.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "hand-off export $*"
	@$(handoff_export_env) HANDOFF_LEVEL=$* HANDOFF_DIR=$(@D) HANDOFF_LEFS='$(handoff_lefs_$*)' \
	  HANDOFF_DEF=$(handoff_def_$*) HANDOFF_ABSTRACT=$(handoff_abstract_$*) \
	  $(HANDOFF_STA) flow/handoff_export.tcl > $(HANDOFF_WORK)/export_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/export_$*.log; exit 1; }
	@grep -E "^instances" $(HANDOFF_WORK)/export_$*.log
	@touch $@

$(HANDOFF)/bin_slice/export.done: $(HANDOFF_SLICE_DEF)
$(HANDOFF)/binner/export.done: $(HANDOFF_TOP_DEF) $(HANDOFF_TOP_SLICE)

$(foreach level,$(HANDOFF_LEVELS),$(eval \
  $(addprefix $(HANDOFF)/$(level)/$(level),.v _physical.v $(HANDOFF_CORNERS:%=_%.spef)): \
    $(HANDOFF)/$(level)/export.done))
$(HANDOFF)/binner/binner.lef: $(HANDOFF)/binner/export.done

# ----------------------------------------------------------------------------
# Streams, each structure drawn once and the top with its four slices

$(HANDOFF)/bin_slice/bin_slice.gds: $(HANDOFF_SLICE_GDS) scripts/handoff_gds.py
	@mkdir -p $(@D)
	@python3 scripts/handoff_gds.py --top bin_slice $< $@

$(HANDOFF)/binner/binner.gds: $(HANDOFF_TOP_GDS) scripts/handoff_gds.py
	@mkdir -p $(@D)
	@python3 scripts/handoff_gds.py --top binner --block bin_slice=4 $< $@

# ----------------------------------------------------------------------------
# Abstract and timing models. The slice's come from its own flow, which
# writes them for the top; the binner's model is written here at each corner
# from its final database and the hand-off parasitics.

$(HANDOFF)/bin_slice/bin_slice.lef: $(HANDOFF_SLICE_VIEWS)/bin_slice.lef
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF)/bin_slice/bin_slice_%.lib: $(HANDOFF_SLICE_VIEWS)/bin_slice_%.lib
	@mkdir -p $(@D)
	@cp $< $@

# The model's constraints leave out the input drivers, which the model would
# count into every arc.
# The copy sources the core period's file from its own folder, and takes
# the flow's period; a timing model's arcs do not depend on it.
$(HANDOFF_WORK)/binner_model.sdc: $(HANDOFF_TOP_SDC) constraints/period.tcl
	@mkdir -p $(@D)
	@cp constraints/period.tcl $(@D)/period.tcl
	@grep -v '^set_driving_cell' $< > $@
	@test $$(grep -c '^set_driving_cell' $<) -ge 1 || { echo "no set_driving_cell in $<"; exit 1; }

$(HANDOFF)/binner/binner_%.lib: $(HANDOFF)/binner/export.done $(HANDOFF)/bin_slice/bin_slice_%.lib \
    $(HANDOFF_WORK)/binner_model.sdc $(HANDOFF_TOP_DB) flow/handoff_model.tcl
	@echo "hand-off model binner $*"
	@HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_LEVEL=binner HANDOFF_CORNER=$* \
	  HANDOFF_LIBS='$(call handoff_libs,binner,$*)' HANDOFF_DB=$(HANDOFF_TOP_DB) \
	  HANDOFF_SPEF=$(HANDOFF)/binner/binner_$*.spef HANDOFF_SDC=$(HANDOFF_WORK)/binner_model.sdc \
	  HANDOFF_OUT=$@ $(HANDOFF_MODEL) flow/handoff_model.tcl > $(HANDOFF_WORK)/model_binner_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/model_binner_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Constraints of each mode and corner as the final layout applies them, and
# the port slacks that they give there

# handoff_sdc_rule LEVEL,MODE,CORNER
define handoff_sdc_rule
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF)/$(1)/export.done $(handoff_sdc_$(1)_$(2)) \
    $(if $(filter binner,$(1)),$(HANDOFF)/bin_slice/bin_slice_$(3).lib) \
    flow/handoff_sdc.tcl flow/handoff_ports.tcl
	@echo "hand-off constraints $(1) $(2) $(3)"
	@CLK_PERIOD_PS=$(handoff_period_$(2)) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	  HANDOFF_SIGNOFF_CORNER=$(handoff_signoff_$(3)) HANDOFF_LIBS='$(call handoff_libs,$(1),$(3))' \
	  HANDOFF_DB=$(HANDOFF_WORK)/$(1).odb HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef \
	  HANDOFF_SDC=$(handoff_sdc_$(1)_$(2)) HANDOFF_PORTS=$(HANDOFF_WORK)/ports_$(1)_layout_$(2)_$(3).tsv \
	  HANDOFF_OUT=$$@ $(HANDOFF_STA) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc_$(1)_$(2)_$(3).log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

# ----------------------------------------------------------------------------
# Read-back in OpenROAD. A netlist session reads a level's abstract, its
# libraries, netlist, parasitics and constraints together; the binner's is
# flat, with the slice's netlist and parasitics in each of its instances. A
# model session times the level's own model in a wrapper with the functional
# constraints.

HANDOFF_SLICES := u_slice0 u_slice1 u_slice2 u_slice3

handoff_readback_lefs_bin_slice = $(handoff_lefs_bin_slice) $(HANDOFF)/bin_slice/bin_slice.lef
handoff_readback_lefs_binner    = $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) $(SLICE_MACRO_LEFS) \
  $(HANDOFF)/binner/binner.lef
handoff_flat_libs = $(handoff_cells_$(1)) $(TOP_MACRO_LIBS) $(SLICE_MACRO_LIBS)

# handoff_netlist_rule LEVEL,MODE,CORNER
define handoff_netlist_rule
$(HANDOFF_WORK)/ports_$(1)_netlist_$(2)_$(3).tsv: $(HANDOFF_VIEWS) flow/handoff_readback.tcl flow/handoff_ports.tcl
	@echo "hand-off read-back $(1) netlist $(2) $(3)"
	@CLK_PERIOD_PS=$(handoff_period_$(2)) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_LEVEL=$(1) HANDOFF_TOP=$(1) HANDOFF_JOB=netlist HANDOFF_CORNER=$(3) \
	  HANDOFF_LEFS='$(handoff_readback_lefs_$(1))' HANDOFF_OBS_LAYERS='$(handoff_obs_$(1))' HANDOFF_KEEPOUT='$(handoff_keepout_$(1))' \
	  HANDOFF_LIBS='$(if $(filter binner,$(1)),$(call handoff_flat_libs,$(3)),$(call handoff_libs,$(1),$(3)))' \
	  HANDOFF_NETLISTS='$(HANDOFF)/$(1)/$(1).v $(if $(filter binner,$(1)),$(HANDOFF)/bin_slice/bin_slice.v)' \
	  HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef \
	  HANDOFF_LINK='$(if $(filter binner,$(1)),-hier)' \
	  HANDOFF_BLOCKS='$(if $(filter binner,$(1)),$(HANDOFF_SLICES))' HANDOFF_BLOCK_SPEF=$(HANDOFF)/bin_slice/bin_slice_$(3).spef \
	  HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc HANDOFF_PORTS=$$@.part \
	  $(HANDOFF_STA) flow/handoff_readback.tcl > $(HANDOFF_WORK)/readback_$(1)_netlist_$(2)_$(3).log 2>&1 \
	  || { grep -E "^MISS|Error" $(HANDOFF_WORK)/readback_$(1)_netlist_$(2)_$(3).log | head; exit 1; }
	@mv $$@.part $$@
endef

$(HANDOFF_WORK)/%_wrapper.v: $(HANDOFF)/%/export.done scripts/handoff_wrapper.py
	@python3 scripts/handoff_wrapper.py --level $* --module $*_model $(HANDOFF)/$*/$*.v $@ > /dev/null

# handoff_model_rule LEVEL,CORNER
define handoff_model_rule
$(HANDOFF_WORK)/ports_$(1)_model_func_$(2).tsv: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/$(1)_wrapper.v \
    flow/handoff_readback.tcl flow/handoff_ports.tcl
	@echo "hand-off read-back $(1) model func $(2)"
	@HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_LEVEL=$(1) HANDOFF_TOP=$(1)_model HANDOFF_JOB=model HANDOFF_CORNER=$(2) \
	  HANDOFF_LEFS='$(TECH_LEF) $(HANDOFF)/$(1)/$(1).lef' HANDOFF_OBS_LAYERS='$(handoff_obs_$(1))' HANDOFF_KEEPOUT='$(handoff_keepout_$(1))' \
	  HANDOFF_LIBS='$(call handoff_libs,$(1),$(2)) $(HANDOFF)/$(1)/$(1)_$(2).lib' \
	  HANDOFF_NETLISTS=$(HANDOFF_WORK)/$(1)_wrapper.v HANDOFF_LINK= HANDOFF_BLOCKS= \
	  HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_func_$(2).sdc HANDOFF_PORTS=$$@.part \
	  $(HANDOFF_STA) flow/handoff_readback.tcl > $(HANDOFF_WORK)/readback_$(1)_model_func_$(2).log 2>&1 \
	  || { grep -E "^MISS|Error" $(HANDOFF_WORK)/readback_$(1)_model_func_$(2).log | head; exit 1; }
	@mv $$@.part $$@
endef

HANDOFF_READBACK :=
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_model_rule,$(level),$(corner))) \
  $(eval HANDOFF_READBACK += $(HANDOFF_WORK)/ports_$(level)_model_func_$(corner).tsv) \
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_netlist_rule,$(level),$(mode),$(corner))) \
    $(eval HANDOFF_READBACK += $(HANDOFF_WORK)/ports_$(level)_netlist_$(mode)_$(corner).tsv))))

# The project's own flat timing of the binner, whose timer joins the top's
# parasitics to the slices' at their ports, as the reference of the model
# comparison. It reads the same hand-off files.
handoff_flat_env = TIMING_CHECK=handoff_flat TIMING_TOP=binner TIMING_MODE=func TIMING_CORNER=$(1) \
  TIMING_SDC=$(HANDOFF)/binner/binner_func_$(1).sdc TIMING_LIBS='$(call handoff_flat_libs,$(1))' \
  TIMING_THREADS=$(HANDOFF_THREADS) TIMING_NETLISTS='$(HANDOFF)/binner/binner.v $(HANDOFF)/bin_slice/bin_slice.v' \
  TIMING_SPEF=$(HANDOFF)/binner/binner_$(1).spef TIMING_BLOCKS='$(HANDOFF_SLICES)' \
  TIMING_BLOCK_SPEF=$(HANDOFF)/bin_slice/bin_slice_$(1).spef HANDOFF_PORTS=$(HANDOFF_WORK)/ports_binner_flat_func_$(1).tsv.part

$(HANDOFF_WORK)/ports_binner_flat_func_%.tsv: $(HANDOFF_VIEWS) flow/handoff_flat.tcl flow/handoff_ports.tcl scripts/timing_session.tcl
	@echo "hand-off flat timing binner func $*"
	@$(call handoff_flat_env,$*) $(PNR_RUN) -no_init -no_splash flow/handoff_flat.tcl \
	  > $(HANDOFF_WORK)/flat_binner_func_$*.log 2>&1 || { grep -E "^MISS|Error" $(HANDOFF_WORK)/flat_binner_func_$*.log | head; exit 1; }
	@mv $@.part $@

HANDOFF_READBACK += $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/ports_binner_flat_func_%.tsv)

# ----------------------------------------------------------------------------
# Manifest and read-back report

$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS) scripts/handoff_manifest.py
	@python3 scripts/handoff_manifest.py --handoff $(HANDOFF) \
	  --source bin_slice=$(HANDOFF_SLICE_DEF),$(HANDOFF_SLICE_GDS),$(subst $(space),$(comma),$(strip \
	    $(addprefix $(HANDOFF_SLICE_VIEWS)/bin_slice,.lef $(HANDOFF_CORNERS:%=_%.lib)))) \
	  --source binner=$(HANDOFF_TOP_DEF),$(HANDOFF_TOP_GDS),$(HANDOFF_TOP_DB) \
	  --signoff $(BUILD)/signoff --run binner=$(HANDOFF_TOP_RUN) $(HANDOFF_VIEWS) > $@.part && mv $@.part $@
	@echo "manifest: $@"

$(HANDOFF)/readback.rst: $(HANDOFF_READBACK) scripts/handoff_report.py
	@python3 scripts/handoff_report.py --work $(HANDOFF_WORK) --levels $(HANDOFF_LEVELS) \
	  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) > $@.part \
	  || { mv $@.part $(HANDOFF)/readback_failed.rst; tail -8 $(HANDOFF)/readback_failed.rst; exit 1; }
	@mv $@.part $@ && tail -1 $@

clean-handoff:
	rm -rf $(HANDOFF)

# ----------------------------------------------------------------------------
# Bad cases that the hand-off checks must refuse: the slice's stream given
# as the binner's, and a slice abstract without one pin and without its M3
# obstruction

HANDOFF_TEST := $(HANDOFF)/tests

test-handoff: test-handoff-gds test-handoff-abstract
test-handoff-gds test-handoff-abstract: SIGNOFF_TEST_OUT = $(HANDOFF_TEST)

test-handoff-gds: $(HANDOFF_SLICE_GDS) scripts/handoff_gds.py
	$(call signoff_refuses,handoff_gds,python3 scripts/handoff_gds.py --top binner --block bin_slice=4 \
	  $(HANDOFF_SLICE_GDS) $(HANDOFF_TEST)/binner.gds,'MISS.top.structures' 'MISS.bin_slice.drawn')

$(HANDOFF_TEST)/bin_slice.lef: $(HANDOFF)/bin_slice/bin_slice.lef
	@mkdir -p $(@D)
	@sed -e '/^  PIN word_ready$$/,/^  END word_ready$$/d' -e '/^    LAYER M3 ;$$/,+1d' $< > $@

test-handoff-abstract: $(HANDOFF_TEST)/bin_slice.lef $(HANDOFF_WORK)/bin_slice_wrapper.v $(HANDOFF_VIEWS)
	$(call signoff_refuses,handoff_abstract,env HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_LEVEL=bin_slice \
	  HANDOFF_TOP=bin_slice_model HANDOFF_JOB=model HANDOFF_CORNER=slow \
	  HANDOFF_LEFS='$(TECH_LEF) $(HANDOFF_TEST)/bin_slice.lef' HANDOFF_OBS_LAYERS='$(handoff_obs_bin_slice)' \
	  HANDOFF_KEEPOUT= HANDOFF_LIBS='$(call handoff_libs,bin_slice,slow) $(HANDOFF)/bin_slice/bin_slice_slow.lib' \
	  HANDOFF_NETLISTS=$(HANDOFF_WORK)/bin_slice_wrapper.v HANDOFF_LINK= HANDOFF_BLOCKS= \
	  HANDOFF_SDC=$(HANDOFF)/bin_slice/bin_slice_func_slow.sdc HANDOFF_PORTS=$(HANDOFF_TEST)/ports.tsv \
	  $(HANDOFF_STA) flow/handoff_readback.tcl,'MISS.abstract.has.no.pin.word_ready' 'MISS.no.obstruction.over.the.whole.outline.on.M3')
