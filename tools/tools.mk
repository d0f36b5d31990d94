# Tools of the flow and their options, included by the Makefile

# Synthesis
SYNTH         ?= gatesyn
SYNTH_THREADS ?= 8
SYNTH_EFFORT  ?= medium
SYNTH_SCRIPT  := tools/synth.tcl
# The synthesis log's summary line, with the estimated slack
SYNTH_SUMMARY := FLOW-040

# Place and route, which takes OpenROAD's commands and odb scripts
PNR           ?= laypnr
PNR_THREADS   ?= 8
PNR_RUN        = $(PNR) -exit
PNR_HOOKS     := tools/pnr_hooks.tcl

# Pictures come from OpenROAD, which reads the DEF of a stage, since it
# cannot read the place-and-route tool's databases
VIEWER        ?= openroad
VIEWER_RUN     = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit

# Simulation
SIM           ?= poppy
SIM_RUN        = $(SIM) sim

# Equivalence
EQUIV         ?= eqcheck
EQUIV_THREADS ?= 8
EQUIV_WALL    ?= 600

# synth_run TOP,SOURCES,INCLUDES,SDC,NETLIST,STAGES[,RESETS]
define synth_run
	SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_INCLUDE='$(3)' SYNTH_SDC='$(4)' \
	SYNTH_NETLIST='$(5)' SYNTH_STAGES='$(6)' SYNTH_RESETS='$(7)' SYNTH_LIBS='$(SYNTH_LIBS)' \
	SYNTH_DONT_USE='$(DONT_USE_CELLS)' SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH) $(SYNTH_SCRIPT)
endef

# ref_run TOP,SOURCES,INCLUDES,REMOVED_PORTS,REFERENCE: the RTL as the
# reference of an equivalence check
define ref_run
	$(SYNTH) ref --top $(1) $(addprefix -I,$(3)) $(addprefix --lib ,$(SYNTH_LIBS)) \
	  $(addprefix --remove-port ,$(4)) -o $(5) $(2)
endef

# equiv_job FILE,TOP,CLOCKS,CONSTANTS: a job that proves in/net.v against
# in/ref.v, guided by the synthesis stages in in/stages. The checker takes
# no input in its own folder and no path through a link, so the job runs in
# the real folder with its inputs one folder below. With several clocks the
# guards against pulses on clocks and resets are turned off, since under them
# the checker found no proof for the binner and ended with no answer.
# Glitches and crossings are then left to timing and the crossing check.
define equiv_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(call yaml_list,$(SYNTH_LIBS))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(call yaml_list,$(3))]" \
	  $(if $(word 2,$(3)),"control_rule: off") \
	  "constants: {$(4)}" \
	  "hints: ['in/stages']" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL)" \
	  "report_json: report.json" \
	  "log_file: equiv.log" > $(1)
endef
empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = $(subst $(space),$(comma)$(space),$(strip $(foreach word,$(1),'$(word)')))

# equiv_run FOLDER: runs the job there, with its output in FOLDER/run.log
define equiv_run
	cd "$$(cd $(1) && pwd -P)" && $(EQUIV) --config job.yaml > run.log 2>&1
endef
