# Commands of the own checks: gate-level simulation, Liberty cell models and flat timing

# gate-level simulation, four states, no specify blocks
GATE_SIM_THREADS ?= 3

# gate_sim_command: $(1) file list, $(2) top module, $(3) log, $(4) plusargs
gate_sim_command = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 -nospecify --timescale 1ns/1ps \
  --threads $(GATE_SIM_THREADS) $(4) > $(3) 2>&1

# Cell models come from the Liberty functions, so every threshold has one, and flops use nonblocking updates.
# The clock gate has no function there and keeps its own model.
CELL_MODEL_TOOL := yosys

# cell_models_command: $(1) Liberty files, $(2) Verilog out, $(3) log
cell_models_command = TMPDIR=/tmp $(CELL_MODEL_TOOL) -q -l $(3) \
  -p '$(foreach lib,$(1),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(2)'

# flat timing in the layout tool, which reads OpenROAD's Tcl
TIMING_TOOL := $(PNR_TOOL)

# timing_command: $(1) script, $(2) log; the script's settings come in the environment
timing_command = $(TIMING_TOOL) -exit $(1) > $(2) 2>&1

# crosstalk timing in the layout tool, its term set by the tool hooks, each session bounded in time
# laypnr carries on after the TERM signal (a session told to stop after 3 s ran to its end), so the bound kills it.
XTALK_TIMEOUT_S ?= 1800

# crosstalk_command: $(1) script, $(2) log; the script's settings come in the environment
crosstalk_command = FLOW_HOOKS=$(PNR_HOOKS) timeout -s KILL $(XTALK_TIMEOUT_S) $(TIMING_TOOL) -exit $(1) > $(2) 2>&1

# four-state reset check of the RTL
SIM_XPROP := tools/sim_xprop.sh

# drop analysis of the top with each tile's current spread along its pins
# laypnr's drop analysis read 8.75% on the database where sign-off's, in OpenROAD, read 6.38% (run cpr_top-outline),
# so this one runs in OpenROAD too; run there, the same script read 6.31%.
IR_TOOL := openroad

# switching activity of a testbench run as SAIF, for the power of a block's macros
# activity_sim_command: $(1) file list, $(2) top module, $(3) SAIF out, $(4) scope, $(5) log, $(6) plusargs
activity_sim_command = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 --cache $(dir $(3))cache_$(basename $(notdir $(3))) \
  $(6) --activity $(3) --activity-scope $(4) > $(5) 2>&1
