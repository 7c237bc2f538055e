# Own checks of the stitched and final databases

include tools/checks.mk

CHECK_STAGE ?= 4_place
CHECKS := build/checks
CHECK_LOGS := $(CHECKS)/logs
NETLISTS := $(CHECKS)/netlist

TILE_NETLIST := $(NETLISTS)/cpr_tile.$(CHECK_STAGE).v
TOP_NETLIST := $(NETLISTS)/cpr_top.$(CHECK_STAGE).v

# gate netlists of the check stage, scan ports kept
$(TILE_NETLIST): $(TILE)/$(CHECK_STAGE).odb $(SCRIPTS)/netlist.tcl
	@mkdir -p $(@D) $(CHECK_LOGS)
	$(tile_env) NETLIST_STAGE=$(CHECK_STAGE) NETLIST_DROP_PORTS= NETLIST_FILE=$@ \
	  $(call pnr_command,$(SCRIPTS)/netlist.tcl,$(CHECK_LOGS)/netlist_cpr_tile.log)

$(TOP_NETLIST): $(TOP)/$(CHECK_STAGE).odb $(SCRIPTS)/netlist.tcl
	@mkdir -p $(@D) $(CHECK_LOGS)
	$(top_env) NETLIST_STAGE=$(CHECK_STAGE) NETLIST_DROP_PORTS= NETLIST_FILE=$@ \
	  $(call pnr_command,$(SCRIPTS)/netlist.tcl,$(CHECK_LOGS)/netlist_cpr_top.log)

# cell models of the slow corner's libraries, and the empty physical cells
CELL_MODELS := $(CHECKS)/cells/cells.v
PHYSICAL_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/empty.v
GATE_MODELS := $(CELL_MODELS) $(PHYSICAL_CELL_MODELS) $(wildcard tb/macros/*.sv)

$(CELL_MODELS): flow/kit.mk tools/checks.mk
	@mkdir -p $(@D) $(CHECK_LOGS)
	$(call cell_models_command,$(SS_LIBS),$@,$(CHECK_LOGS)/cell_models.log)
