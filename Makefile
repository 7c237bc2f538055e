# Archivolt-CPR: synthesis and layout of the tile and the top, stage by stage

THREADS ?= 8
include flow/kit.mk
include tools/tools.mk

TILE := build/cpr_tile
TOP := build/cpr_top
SCRIPTS := flow/scripts

PACKAGES := rtl/cpr_pkg.sv rtl/cpr_constants_pkg.sv
TILE_RTL ?= rtl/cpr_tile.sv
TOP_RTL ?= rtl/cpr_top.sv
RTL_FILES := $(sort $(wildcard rtl/*.sv) $(TILE_RTL) $(TOP_RTL))

COMMON := $(SCRIPTS)/common.tcl flow/kit.mk tools/tools.mk $(PNR_HOOKS)
TILE_SETTINGS := flow/settings/cpr_tile.tcl
TOP_SETTINGS := flow/settings/cpr_top.tcl
TILE_SDC := flow/constraints/cpr_tile.sdc
TOP_SDC := flow/constraints/cpr_top.sdc

# the tile's views for the top: LEF, and Liberty at each corner
CORNERS := ss ff tt
ABSTRACT_STAGE ?= 4_place
TILE_LEF := $(TILE)/views/cpr_tile.lef
TILE_LIB = $(TILE)/views/cpr_tile_$(1).lib
corner_libs_ss := $(SS_LIBS)
corner_libs_ff := $(FF_LIBS)
corner_libs_tt := $(TT_LIBS)

# A stage runs only when the content of its inputs differs from its last run's; a match just renews the date.
define stage
	@mkdir -p $(@D) $(TILE)/logs $(TOP)/logs
	@sum=$$(sha256sum $(1) | sha256sum | cut -c1-32); \
	if [ -f $@ ] && [ "$$(cat $@.inputs 2>/dev/null)" = "$$sum" ]; then \
	  touch $@; echo "$@: inputs unchanged"; \
	else \
	  rm -f $@.inputs; echo "$@"; ($(2)) && echo $$sum > $@.inputs; \
	fi
endef

# layout environment: $(1) level, $(2) its build folder, $(3) its SDC, $(4) extra LEF, $(5) Liberty
layout_env = FLOW_DESIGN=$(1) FLOW_OUT=$(2) FLOW_SDC=$(3) FLOW_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_LEFS='$(TECH_LEF) $(CELL_LEFS) $(4)' FLOW_LIBS='$(5)' FLOW_DONT_USE='$(DONT_USE_CELLS)'
tile_env = $(call layout_env,cpr_tile,$(TILE),$(TILE_SDC),,$(SS_LIBS))
top_env = $(call layout_env,cpr_top,$(TOP),$(TOP_SDC),$(SRAM_LEFS) $(TILE_LEF),$(SS_LIBS) $(SRAM_LIBS) $(call TILE_LIB,ss))

# from the clock tree on, repair sees the fast corner too
tile_env_corners = $(tile_env) FLOW_FAST_LIBS='$(FF_LIBS)'
top_env_corners = $(top_env) FLOW_FAST_LIBS='$(FF_LIBS) $(SRAM_LIBS) $(call TILE_LIB,ff)'

.PHONY: all place synth tile-synth tile-floorplan tile-pdn tile-scan tile-place tile-gpl tile-abstract top-synth \
  top-floorplan top-pdn top-scan top-place top-gpl check-floorplan check-floorplan-tile check-floorplan-top \
  tile-equiv slice-check pictures clean-tile clean-top

all: place
place: tile-place top-place
synth: tile-synth top-synth

# tile
tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/1_floorplan.odb
tile-pdn: $(TILE)/2_pdn.odb
tile-scan: $(TILE)/3_scan.odb
tile-place: $(TILE)/4_place.odb
tile-gpl: tile-place
tile-cts: $(TILE)/5_cts.odb
tile-grt: $(TILE)/6_grt.odb
tile-route: $(TILE)/7_route.odb
tile-final: $(TILE)/8_final.odb
tile-abstract: $(TILE_LEF)

$(TILE)/synth.v: $(RTL_FILES) $(TILE_SDC) $(SYNTH_SCRIPT) flow/kit.mk tools/tools.mk
	$(call stage,$^,$(call synth_command,cpr_tile,$(TILE),$(PACKAGES) $(TILE_RTL),,$(TILE_SDC),))

$(TILE)/1_floorplan.odb: $(TILE)/synth.v $(SCRIPTS)/floorplan.tcl $(COMMON) $(TILE_SETTINGS) $(TILE_SDC)
	$(call stage,$^,$(tile_env) $(call pnr_command,$(SCRIPTS)/floorplan.tcl,$(TILE)/logs/1_floorplan.log))

$(TILE)/2_pdn.odb: $(TILE)/1_floorplan.odb $(SCRIPTS)/pdn.tcl $(COMMON) $(TILE_SETTINGS)
	$(call stage,$^,$(tile_env) $(call pnr_command,$(SCRIPTS)/pdn.tcl,$(TILE)/logs/2_pdn.log))

$(TILE)/3_scan.odb: $(TILE)/2_pdn.odb $(SCRIPTS)/scan.tcl flow/slice_place.py $(COMMON) $(TILE_SETTINGS)
	$(call stage,$^,$(tile_env) $(call pnr_command,$(SCRIPTS)/scan.tcl,$(TILE)/logs/3_scan.log))

$(TILE)/4_place.odb: $(TILE)/3_scan.odb $(SCRIPTS)/place.tcl $(COMMON) $(TILE_SETTINGS) $(TILE_SDC)
	$(call stage,$^,$(tile_env) $(call pnr_command,$(SCRIPTS)/place.tcl,$(TILE)/logs/4_place.log))

$(TILE)/5_cts.odb: $(TILE)/4_place.odb $(SCRIPTS)/cts.tcl $(COMMON) $(TILE_SETTINGS) $(TILE_SDC)
	$(call stage,$^,$(tile_env_corners) $(call pnr_command,$(SCRIPTS)/cts.tcl,$(TILE)/logs/5_cts.log))

$(TILE)/6_grt.odb: $(TILE)/5_cts.odb $(SCRIPTS)/grt.tcl $(COMMON) $(TILE_SETTINGS) $(TILE_SDC)
	$(call stage,$^,$(tile_env_corners) $(call pnr_command,$(SCRIPTS)/grt.tcl,$(TILE)/logs/6_grt.log))

$(TILE)/7_route.odb: $(TILE)/6_grt.odb $(SCRIPTS)/route.tcl $(COMMON) $(TILE_SETTINGS) $(TILE_SDC)
	$(call stage,$^,$(tile_env_corners) $(call pnr_command,$(SCRIPTS)/route.tcl,$(TILE)/logs/7_route.log))

$(TILE)/8_final.odb: $(TILE)/7_route.odb $(SCRIPTS)/final.tcl $(COMMON) $(TILE_SETTINGS) $(TILE_SDC)
	$(call stage,$^,$(tile_env_corners) $(call pnr_command,$(SCRIPTS)/final.tcl,$(TILE)/logs/8_final.log))

# one session for each corner, with only that corner's Liberty loaded
$(TILE_LEF): $(TILE)/$(ABSTRACT_STAGE).odb $(SCRIPTS)/abstract.tcl $(COMMON) $(TILE_SDC)
	$(call stage,$^,$(foreach corner,$(CORNERS),\
	  $(call layout_env,cpr_tile,$(TILE),$(TILE_SDC),,$(corner_libs_$(corner))) \
	  ABSTRACT_STAGE=$(ABSTRACT_STAGE) ABSTRACT_CORNER=$(corner) SDC_FOR_VIEWS=1 \
	  $(call pnr_command,$(SCRIPTS)/abstract.tcl,$(TILE)/logs/abstract_$(corner).log) &&) true)

# top
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/1_floorplan.odb
top-pdn: $(TOP)/2_pdn.odb
top-scan: $(TOP)/3_scan.odb
top-place: $(TOP)/4_place.odb
top-gpl: top-place

# The tile stays a black box in the top's synthesis, timed at its ports as the tile's own budgets are.
$(TOP)/synth.v: $(RTL_FILES) $(TOP_SDC) $(SYNTH_SCRIPT) flow/kit.mk tools/tools.mk
	$(call stage,$^,$(call synth_command,cpr_top,$(TOP),$(PACKAGES) $(TOP_RTL) $(TILE_RTL),cpr_tile,$(TOP_SDC),$(SRAM_LIBS)))

$(TOP)/1_floorplan.odb: $(TOP)/synth.v $(TILE_LEF) $(SCRIPTS)/floorplan.tcl $(COMMON) $(TOP_SETTINGS) $(TOP_SDC)
	$(call stage,$^ $(call TILE_LIB,ss),$(top_env) $(call pnr_command,$(SCRIPTS)/floorplan.tcl,$(TOP)/logs/1_floorplan.log))

$(TOP)/2_pdn.odb: $(TOP)/1_floorplan.odb $(SCRIPTS)/pdn.tcl $(COMMON) $(TOP_SETTINGS)
	$(call stage,$^,$(top_env) $(call pnr_command,$(SCRIPTS)/pdn.tcl,$(TOP)/logs/2_pdn.log))

$(TOP)/3_scan.odb: $(TOP)/2_pdn.odb $(SCRIPTS)/scan.tcl $(COMMON) $(TOP_SETTINGS)
	$(call stage,$^,$(top_env) $(call pnr_command,$(SCRIPTS)/scan.tcl,$(TOP)/logs/3_scan.log))

$(TOP)/4_place.odb: $(TOP)/3_scan.odb $(SCRIPTS)/place.tcl $(COMMON) $(TOP_SETTINGS) $(TOP_SDC)
	$(call stage,$^ $(call TILE_LIB,ss),$(top_env) $(call pnr_command,$(SCRIPTS)/place.tcl,$(TOP)/logs/4_place.log))

# equivalence of the placed tile with its RTL, in functional mode and without the scan outputs
tile-equiv: $(TILE)/equiv/pass
$(TILE)/equiv/pass: $(TILE)/4_place.odb $(SCRIPTS)/netlist.tcl $(RTL_FILES)
	@mkdir -p $(TILE)/equiv/in
	$(tile_env) NETLIST_STAGE=4_place NETLIST_DROP_PORTS='scan_out*' NETLIST_FILE=$(TILE)/equiv/in/netlist.v \
	  $(call pnr_command,$(SCRIPTS)/netlist.tcl,$(TILE)/logs/equiv_netlist.log)
	$(call equiv_ref_command,cpr_tile,$(TILE)/equiv,scan_out,$(PACKAGES) $(TILE_RTL))
	$(call equiv_job_command,cpr_tile,$(TILE)/equiv,{scan_en: 0},TAPCELL_ASAP7_75t_R)
	touch $@

# checks of the placed design against the floorplan, scan and slice targets
check-floorplan: check-floorplan-tile check-floorplan-top
check-floorplan-tile: $(TILE)/4_place.odb
	python3 flow/check_floorplan.py --level cpr_tile --def $(TILE)/4_place.def --lef $(TECH_LEF) $(CELL_LEFS) \
	  --settings $(TILE_SETTINGS)
check-floorplan-top: $(TOP)/4_place.odb $(TILE)/4_place.odb
	python3 flow/check_floorplan.py --level cpr_top --def $(TOP)/4_place.def --lef $(TECH_LEF) $(CELL_LEFS) \
	  $(SRAM_LEFS) $(TILE_LEF) --settings $(TOP_SETTINGS) --tile-def $(TILE)/4_place.def

slice-check: $(TILE)/4_place.odb
	python3 flow/slice_place.py measure --def $(TILE)/4_place.def --sites $(TILE)/slice_sites.csv \
	  $(if $(wildcard $(TOP)/4_place.def),--top-def $(TOP)/4_place.def) --report runs/slice-retention.txt

# pictures of the placed levels
pictures: runs/cpr_tile-place.png runs/cpr_top-place.png
runs/cpr_tile-place.png: $(TILE)/4_place.odb $(SCRIPTS)/picture.tcl
	PICTURE_LEFS='$(TECH_LEF) $(CELL_LEFS)' PICTURE_DEF=$(TILE)/4_place.def PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=800 \
	  $(call view_command,$(SCRIPTS)/picture.tcl,$(TILE)/logs/picture.log)
runs/cpr_top-place.png: $(TOP)/4_place.odb $(SCRIPTS)/picture.tcl
	PICTURE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TILE_LEF)' PICTURE_DEF=$(TOP)/4_place.def PICTURE_PNG=$(abspath $@) \
	  PICTURE_WIDTH=1600 $(call view_command,$(SCRIPTS)/picture.tcl,$(TOP)/logs/picture.log)

clean-tile:
	rm -rf $(TILE)
clean-top:
	rm -rf $(TOP)
