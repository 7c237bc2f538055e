# Commands and options of the synthesis, layout, simulation and equivalence tools

# tools
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# synthesis
SYNTH_EFFORT ?= high
SYNTH := $(SYNTH_TOOL)
SYNTH_SCRIPT := tools/synth.tcl
SIGNOFF_SDC_DIR := /opt/signoff

# synth_command: $(1) top, $(2) build folder, $(3) sources, $(4) black boxes, $(5) SDC, $(6) macro Liberty,
# $(7) library folder of the other modules (rtl if empty)
synth_command = SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SOURCES='$(3)' SYNTH_BLACKBOXES='$(4)' SYNTH_SDC='$(5)' \
  SYNTH_MACRO_LIBS='$(6)' SYNTH_LIBS='$(SS_LIBS)' SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS)' \
  SYNTH_DONT_USE='$(DONT_USE_CELLS)' SYNTH_LIBRARY_DIR=$(or $(7),rtl) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
  SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH) $(SYNTH_SCRIPT) > $(2)/logs/synth.log 2>&1

# place and route: stage scripts in OpenROAD's Tcl, run to the end of the script
PNR := $(PNR_TOOL)
PNR_HOOKS := tools/pnr_hooks.tcl

# pnr_command: $(1) script, $(2) log; the stage's settings come in the environment
pnr_command = FLOW_HOOKS=$(PNR_HOOKS) $(PNR) -exit $(1) > $(2) 2>&1

# pictures, and other reads of a DEF, in the open OpenROAD
VIEWER := openroad
view_command = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit $(1) > $(2) 2>&1

# equivalence: a reference from the RTL and a job against a netlist one folder below the job
EQUIV := $(EQUIV_TOOL)
EQUIV_BUDGET_S ?= 1800

# equiv_ref_command: $(1) top, $(2) folder, $(3) output ports the netlist leaves out, $(4) sources
equiv_ref_command = $(SYNTH) ref --top $(1) $(foreach lib,$(SS_LIBS),--lib $(lib)) -y rtl \
  $(foreach port,$(3),--remove-port $(port)) -o $(2)/in/ref.v --findings $(2)/in/ref.findings $(4) > $(2)/ref.log 2>&1

# equiv_job_command: $(1) top, $(2) folder, $(3) constants as {name: value}, $(4) physical cells to ignore
equiv_job_command = printf '%s\n' "input_paths: ['in/ref.v', 'in/netlist.v']" "verilog_design1_top: $(1)" \
  "verilog_design2_top: $(1)" "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SS_LIBS)))]" "mode: replace" \
  "golden_x: free" "coarse_cells: true" "clock: [clk]" "constants: $(3)" "ignored_cells: [$(4)]" \
  "threads: $(THREADS)" "budget_wall_s: $(EQUIV_BUDGET_S)" "report_json: report.json" "log_file: eqcheck.log" \
  > $(2)/job.yaml && cd "$$(realpath $(2))" && $(EQUIV) --config job.yaml > run.log 2>&1
empty :=
space := $(empty) $(empty)
comma := ,

# equivalence of a level with black boxes, its RTL read from a library folder
# equiv_boxed_ref_command: $(1) top, $(2) folder, $(3) output ports the netlist leaves out, $(4) sources,
# $(5) library folder, $(6) black boxes, $(7) macro Liberty
equiv_boxed_ref_command = $(SYNTH) ref --top $(1) $(foreach lib,$(SS_LIBS) $(7),--lib $(lib)) -y $(5) \
  $(foreach box,$(6),--blackbox $(box)) $(foreach port,$(3),--remove-port $(port)) -o $(2)/in/ref.v \
  --findings $(2)/in/ref.findings $(4) > $(2)/ref.log 2>&1

# equiv_boxed_job_command: $(1) top, $(2) folder, $(3) constants as {name: value}, $(4) physical cells to ignore,
# $(5) macro Liberty
equiv_boxed_job_command = printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/netlist.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: $(1)" "verilog_design2_top: $(1)" \
  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SS_LIBS) $(5)))]" "mode: replace" \
  "golden_x: free" "coarse_cells: true" "clock: [clk]" "constants: $(3)" "ignored_cells: [$(4)]" \
  "threads: $(THREADS)" "budget_wall_s: $(EQUIV_BUDGET_S)" "report_json: report.json" "log_file: eqcheck.log" \
  > $(2)/job.yaml && cd "$$(realpath $(2))" && $(EQUIV) --config job.yaml > run.log 2>&1
