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
# release 2.1's tile (flow/narrow.mk) builds in its own folder with its own settings
TILE_SETTINGS := $(if $(filter build/narrow/tile,$(TILE)),flow/settings/cpr_tile_narrow.tcl,flow/settings/cpr_tile.tcl)
TOP_SETTINGS := flow/settings/cpr_top.tcl
TILE_SDC := flow/constraints/cpr_tile.sdc
TOP_SDC := flow/constraints/cpr_top.sdc
SPARES := $(SCRIPTS)/spares.tcl

# the tile's views for the top: LEF, and Liberty at each corner
CORNERS := ss ff tt
ABSTRACT_STAGE ?= 8_final
TILE_LEF := $(TILE)/views/cpr_tile.lef
TILE_LIB = $(TILE)/views/cpr_tile_$(1).lib
TOP_LEF := $(TOP)/views/cpr_top.lef
corner_libs_ss := $(SS_LIBS)
corner_libs_ff := $(FF_LIBS)
corner_libs_tt := $(TT_LIBS)

# A stage runs only when the content of its inputs differs from its last run's; a match just renews the date. A
# stage that fails leaves no target behind, so the next make runs it again.
.DELETE_ON_ERROR:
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
tile_env = $(call layout_env,cpr_tile,$(TILE),$(TILE_SDC),,$(SS_LIBS)) FLOW_SETTINGS=$(TILE_SETTINGS)
top_env = $(call layout_env,cpr_top,$(TOP),$(TOP_SDC),$(SRAM_LEFS) $(TILE_LEF),$(SS_LIBS) $(SRAM_LIBS) $(call TILE_LIB,ss))

# from the clock tree on, repair sees the fast corner too
tile_env_corners = $(tile_env) FLOW_FAST_LIBS='$(FF_LIBS)'
top_env_corners = $(top_env) FLOW_FAST_LIBS='$(FF_LIBS) $(SRAM_LIBS) $(call TILE_LIB,ff)'

.PHONY: all place synth tile-synth tile-floorplan tile-pdn tile-scan tile-place tile-gpl tile-abstract top-synth \
  top-floorplan top-pdn top-scan top-place top-gpl check-floorplan check-floorplan-tile check-floorplan-top \
  tile-equiv slice-check pictures clean-tile clean-top tile-cts tile-grt tile-route tile-final tile-views tile-gds \
  top-cts top-grt top-route top-final top-views top-gds route gds handoff base-handoff signoff signoff-tile signoff-top \
  signoff-slip signoff-1.2 signoff-1.3 route-pictures \
  top-sources integration-figures

all: gds
place: tile-place top-place
route: tile-final top-final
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
tile-views: $(TILE_LEF)
tile-gds: $(TILE)/final.gds

$(TILE)/synth.v: $(RTL_FILES) $(TILE_SDC) $(SYNTH_SCRIPT) flow/kit.mk tools/tools.mk
	$(call stage,$^,$(call synth_command,cpr_tile,$(TILE),$(PACKAGES) $(TILE_RTL),,$(TILE_SDC),))

$(TILE)/1_floorplan.odb: $(TILE)/synth.v $(SCRIPTS)/floorplan.tcl $(COMMON) $(TILE_SETTINGS) $(TILE_SDC)
	$(call stage,$^,$(tile_env) $(call pnr_command,$(SCRIPTS)/floorplan.tcl,$(TILE)/logs/1_floorplan.log))

$(TILE)/2_pdn.odb: $(TILE)/1_floorplan.odb $(SCRIPTS)/pdn.tcl $(COMMON) $(TILE_SETTINGS)
	$(call stage,$^,$(tile_env) $(call pnr_command,$(SCRIPTS)/pdn.tcl,$(TILE)/logs/2_pdn.log))

$(TILE)/3_scan.odb: $(TILE)/2_pdn.odb $(SCRIPTS)/scan.tcl flow/slice_place.py $(COMMON) $(TILE_SETTINGS)
	$(call stage,$^,$(tile_env) $(call pnr_command,$(SCRIPTS)/scan.tcl,$(TILE)/logs/3_scan.log))

$(TILE)/4_place.odb: $(TILE)/3_scan.odb $(SCRIPTS)/place.tcl $(SPARES) $(COMMON) $(TILE_SETTINGS) $(TILE_SDC)
	$(call stage,$^,$(tile_env) $(call pnr_command,$(SCRIPTS)/place.tcl,$(TILE)/logs/4_place.log))

$(TILE)/5_cts.odb: $(TILE)/4_place.odb $(SCRIPTS)/cts.tcl $(SPARES) $(COMMON) $(TILE_SETTINGS) $(TILE_SDC)
	$(call stage,$^,$(tile_env_corners) $(call pnr_command,$(SCRIPTS)/cts.tcl,$(TILE)/logs/5_cts.log))

$(TILE)/6_grt.odb: $(TILE)/5_cts.odb $(SCRIPTS)/grt.tcl $(SPARES) $(COMMON) $(TILE_SETTINGS) $(TILE_SDC)
	$(call stage,$^,$(tile_env_corners) $(call pnr_command,$(SCRIPTS)/grt.tcl,$(TILE)/logs/6_grt.log))

$(TILE)/7_route.odb: $(TILE)/6_grt.odb $(SCRIPTS)/route.tcl $(SPARES) $(COMMON) $(TILE_SETTINGS) $(TILE_SDC)
	$(call stage,$^,$(tile_env_corners) $(call pnr_command,$(SCRIPTS)/route.tcl,$(TILE)/logs/7_route.log))

$(TILE)/8_final.odb: $(TILE)/7_route.odb $(SCRIPTS)/final.tcl $(SPARES) $(COMMON) $(TILE_SETTINGS) $(TILE_SDC)
	$(call stage,$^,$(tile_env_corners) $(call pnr_command,$(SCRIPTS)/final.tcl,$(TILE)/logs/8_final.log))

# one session for each corner, with only that corner's Liberty loaded, and no driving cell in the SDC
# The port tables are timed again in that session on the flow's own index of slews and loads.
VIEW_TABLES := $(SCRIPTS)/view_tables.tcl flow/liberty_tables.py
$(TILE_LEF): $(TILE)/$(ABSTRACT_STAGE).odb $(SCRIPTS)/abstract.tcl $(VIEW_TABLES) $(COMMON) $(TILE_SETTINGS) $(TILE_SDC)
	$(call stage,$^,$(foreach corner,$(CORNERS),\
	  $(call layout_env,cpr_tile,$(TILE),$(TILE_SDC),,$(corner_libs_$(corner))) FLOW_SETTINGS=$(TILE_SETTINGS) \
	  ABSTRACT_STAGE=$(ABSTRACT_STAGE) ABSTRACT_CORNER=$(corner) SDC_FOR_VIEWS=1 \
	  $(call pnr_command,$(SCRIPTS)/abstract.tcl,$(TILE)/logs/abstract_$(corner).log) &&) true)

# top
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/1_floorplan.odb
top-pdn: $(TOP)/2_pdn.odb
top-scan: $(TOP)/3_scan.odb
top-place: $(TOP)/4_place.odb
top-gpl: top-place
top-cts: $(TOP)/5_cts.odb
top-grt: $(TOP)/6_grt.odb
top-route: $(TOP)/7_route.odb
top-final: $(TOP)/8_final.odb
top-views: $(TOP_LEF)
top-gds: $(TOP)/final.gds

# The tile stays a black box in the top's synthesis, timed at its ports as the tile's own budgets are.
$(TOP)/synth.v: $(RTL_FILES) $(TOP_SDC) $(SYNTH_SCRIPT) flow/kit.mk tools/tools.mk
	$(call stage,$^,$(call synth_command,cpr_top,$(TOP),$(PACKAGES) $(TOP_RTL) $(TILE_RTL),cpr_tile,$(TOP_SDC),$(SRAM_LIBS)))

$(TOP)/1_floorplan.odb: $(TOP)/synth.v $(TILE_LEF) $(SCRIPTS)/floorplan.tcl $(COMMON) $(TOP_SETTINGS) $(TOP_SDC)
	$(call stage,$^ $(call TILE_LIB,ss),$(top_env) $(call pnr_command,$(SCRIPTS)/floorplan.tcl,$(TOP)/logs/1_floorplan.log))

$(TOP)/2_pdn.odb: $(TOP)/1_floorplan.odb $(SCRIPTS)/pdn.tcl $(COMMON) $(TOP_SETTINGS)
	$(call stage,$^,$(top_env) $(call pnr_command,$(SCRIPTS)/pdn.tcl,$(TOP)/logs/2_pdn.log))

$(TOP)/3_scan.odb: $(TOP)/2_pdn.odb $(SCRIPTS)/scan.tcl $(COMMON) $(TOP_SETTINGS)
	$(call stage,$^,$(top_env) $(call pnr_command,$(SCRIPTS)/scan.tcl,$(TOP)/logs/3_scan.log))

$(TOP)/4_place.odb: $(TOP)/3_scan.odb $(SCRIPTS)/place.tcl $(SPARES) $(COMMON) $(TOP_SETTINGS) $(TOP_SDC)
	$(call stage,$^ $(call TILE_LIB,ss),$(top_env) $(call pnr_command,$(SCRIPTS)/place.tcl,$(TOP)/logs/4_place.log))

$(TOP)/5_cts.odb: $(TOP)/4_place.odb $(SCRIPTS)/cts.tcl $(SPARES) $(COMMON) $(TOP_SETTINGS) $(TOP_SDC)
	$(call stage,$^ $(foreach corner,ss ff,$(call TILE_LIB,$(corner))),\
	  $(top_env_corners) $(call pnr_command,$(SCRIPTS)/cts.tcl,$(TOP)/logs/5_cts.log))

$(TOP)/6_grt.odb: $(TOP)/5_cts.odb $(SCRIPTS)/grt.tcl $(SPARES) $(COMMON) $(TOP_SETTINGS) $(TOP_SDC)
	$(call stage,$^,$(top_env_corners) $(call pnr_command,$(SCRIPTS)/grt.tcl,$(TOP)/logs/6_grt.log))

$(TOP)/7_route.odb: $(TOP)/6_grt.odb $(SCRIPTS)/route.tcl $(SPARES) $(COMMON) $(TOP_SETTINGS) $(TOP_SDC)
	$(call stage,$^,$(top_env_corners) $(call pnr_command,$(SCRIPTS)/route.tcl,$(TOP)/logs/7_route.log))

$(TOP)/8_final.odb: $(TOP)/7_route.odb $(SCRIPTS)/final.tcl $(SPARES) $(COMMON) $(TOP_SETTINGS) $(TOP_SDC)
	$(call stage,$^,$(top_env_corners) $(call pnr_command,$(SCRIPTS)/final.tcl,$(TOP)/logs/8_final.log))

# the top's own views, for the hand-off
$(TOP_LEF): $(TOP)/8_final.odb $(SCRIPTS)/abstract.tcl $(VIEW_TABLES) $(COMMON) $(TOP_SDC)
	$(call stage,$^ $(foreach corner,$(CORNERS),$(call TILE_LIB,$(corner))),$(foreach corner,$(CORNERS),\
	  $(call layout_env,cpr_top,$(TOP),$(TOP_SDC),$(SRAM_LEFS) $(TILE_LEF),$(corner_libs_$(corner)) $(SRAM_LIBS) $(call TILE_LIB,$(corner))) \
	  ABSTRACT_STAGE=8_final ABSTRACT_CORNER=$(corner) SDC_FOR_VIEWS=1 \
	  $(call pnr_command,$(SCRIPTS)/abstract.tcl,$(TOP)/logs/abstract_$(corner).log) &&) true)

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

# GDS: the routed DEF with the cells' layouts, in KLayout with the platform's layer map; the SRAMs are empty stubs
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
stream = klayout -zz -r $(SCRIPTS)/gds.py -rd design=$(1) -rd def_file=$(2)/final.def -rd lef_files='$(3)' \
  -rd gds_files='$(4)' -rd layer_tech=$(LAYER_TECH) -rd allow_empty='fake.*' -rd output=$(2)/final.gds > $(2)/logs/gds.log 2>&1

gds: $(TILE)/final.gds $(TOP)/final.gds
$(TILE)/final.gds: $(TILE)/8_final.odb $(SCRIPTS)/gds.py
	$(call stream,cpr_tile,$(TILE),$(TECH_LEF) $(CELL_LEFS),$(CELL_GDS))
$(TOP)/final.gds: $(TOP)/8_final.odb $(TILE)/final.gds $(SCRIPTS)/gds.py
	$(call stream,cpr_top,$(TOP),$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TILE_LEF),$(CELL_GDS) $(TILE)/final.gds)

# hand-off: GDS, LEF, Liberty and SPEF at each corner, final netlist and the SDC of each mode, for both levels
HANDOFF := build/handoff
HANDOFF_LEVELS := cpr_tile cpr_top
HANDOFF_MODES := func shift
HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),build/$(level)/views/$(level)_$(mode).sdc))
PORT_TIMING = $(TOP)/views/port_timing_$(1).tsv

# largest difference allowed between the top's Liberty and its own timing at a stream port
# The setup and hold tables are read at their zero-slew corner, and the clock-to-output tables at the SDC's load.
VIEW_TOLERANCE_PS := 2
VIEW_TOLERANCE_PCT := 2

.PHONY: handoff-sdc handoff-views
handoff-sdc: $(HANDOFF_SDCS)
handoff-views: $(HANDOFF)/view-check.txt

# The project SDC sources the sign-off helper, which a chip team lacks, so each mode is replayed on the final
# database with the helper's calls resolved. The file must pass the check and time the database exactly as the
# project SDC does before it takes the target's name.
# handoff_sdc_recipe: $(1) layout environment of the level at the slow and fast corners, $(2) the level's folder
handoff_sdc_recipe = mkdir -p $(@D) && \
  $(1) HANDOFF_MODE=$* HANDOFF_HELPER=$(SIGNOFF_SDC_DIR)/sdc.tcl HANDOFF_SDC=$@.new \
    $(call pnr_command,$(SCRIPTS)/handoff_sdc.tcl,$(2)/logs/handoff_sdc_$*.log) && \
  tclsh flow/check_sdc.tcl $@.new && \
  $(1) HANDOFF_MODE=$* REPLAY_OUT=$@.project \
    $(call pnr_command,$(SCRIPTS)/sdc_replay.tcl,$(2)/logs/sdc_replay_project_$*.log) && \
  $(1) FLOW_SDC=$@.new HANDOFF_MODE=$* REPLAY_OUT=$@.replay \
    $(call pnr_command,$(SCRIPTS)/sdc_replay.tcl,$(2)/logs/sdc_replay_handoff_$*.log) && \
  diff $@.project $@.replay && mv $@.new $@

$(TILE)/views/cpr_tile_%.sdc: $(TILE)/8_final.odb $(TILE_SDC) $(SCRIPTS)/handoff_sdc.tcl $(SCRIPTS)/sdc_replay.tcl \
  flow/check_sdc.tcl
	$(call handoff_sdc_recipe,$(tile_env_corners),$(TILE))

$(TOP)/views/cpr_top_%.sdc: $(TOP)/8_final.odb $(TILE_LEF) $(TOP_SDC) $(SCRIPTS)/handoff_sdc.tcl \
  $(SCRIPTS)/sdc_replay.tcl flow/check_sdc.tcl
	$(call handoff_sdc_recipe,$(top_env_corners),$(TOP))

# the top's own timing at its stream ports, one corner a session, against its Liberty at that corner
$(TOP)/views/port_timing_%.tsv: $(TOP_LEF) $(TOP)/views/cpr_top_func.sdc $(SCRIPTS)/port_timing.tcl
	@mkdir -p $(@D)
	$(call layout_env,cpr_top,$(TOP),$(TOP_SDC),$(SRAM_LEFS) $(TILE_LEF),$(corner_libs_$*) $(SRAM_LIBS) $(call TILE_LIB,$*)) \
	  PORT_CORNER=$* PORT_SDC=$(TOP)/views/cpr_top_func.sdc PORT_SPEF=$(TOP)/views/cpr_top_$*.spef PORT_TIMING=$@.new \
	  $(call pnr_command,$(SCRIPTS)/port_timing.tcl,$(TOP)/logs/port_timing_$*.log)
	mv $@.new $@

# A comparison that fails still leaves its report, and the hand-off is assembled with it before it fails.
$(HANDOFF)/view-check.txt: $(foreach corner,$(CORNERS),$(call PORT_TIMING,$(corner))) flow/check_views.py
	@mkdir -p $(@D)
	python3 flow/check_views.py --sdc $(TOP)/views/cpr_top_func.sdc --tolerance-ps $(VIEW_TOLERANCE_PS) \
	  --tolerance-pct $(VIEW_TOLERANCE_PCT) --report $@.new \
	  --corners $(foreach corner,$(CORNERS),$(corner):$(TOP)/views/cpr_top_$(corner).lib:$(call PORT_TIMING,$(corner))) \
	  || grep -q "^result: FAIL" $@.new
	mv $@.new $@

# The abstract blocks each layer in use over the whole die, so the top's LEF has its free M7 tracks opened.
TOP_OPEN_LEF := $(TOP)/views/cpr_top.open.lef
$(TOP_OPEN_LEF): $(TOP_LEF) $(TOP)/final.gds flow/lef_open_tracks.py
	python3 flow/lef_open_tracks.py --lef $(TOP_LEF) --def $(TOP)/final.def --gds $(TOP)/final.gds --tech-lef $(TECH_LEF) \
	  --layer M7 --out $@.new --report $(TOP)/views/m7_tracks.txt
	mv $@.new $@

# release 4.0 hands off release 2.1's tile and the single-port top (flow/sp.mk), handoff-3.0 the speed grade's tile
# and top (flow/fast.mk), handoff-2.1 release 2.1's derivative top and its tile (flow/narrow.mk), eco-handoff release
# 1.3's (eco/slip/eco.mk) and base-handoff release 1.2's
.PHONY: handoff-2.1 handoff-3.0
handoff: sp-handoff
handoff-3.0: fast-handoff
handoff-2.1: narrow-handoff

base-handoff: $(TILE)/final.gds $(TILE_LEF) $(TOP)/final.gds $(TOP_OPEN_LEF) $(HANDOFF_SDCS) $(HANDOFF)/view-check.txt \
  flow/handoff_manifest.py
	rm -rf $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS) scripts records doc MANIFEST.tsv)
	@for level in $(HANDOFF_LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level && \
	  cp build/$$level/final.gds $(HANDOFF)/$$level/$$level.gds && cp build/$$level/final.v $(HANDOFF)/$$level/$$level.v || exit 1; \
	  cp build/$$level/reports/spares.tsv $(HANDOFF)/$$level/$${level}_spares.tsv || exit 1; \
	  for mode in $(HANDOFF_MODES); do cp build/$$level/views/$${level}_$$mode.sdc $(HANDOFF)/$$level/ || exit 1; done; \
	  for corner in $(CORNERS); do \
	    cp build/$$level/views/$${level}_$$corner.lib build/$$level/views/$${level}_$$corner.spef $(HANDOFF)/$$level/ || exit 1; \
	  done; \
	done
	cp $(TILE_LEF) $(HANDOFF)/cpr_tile/cpr_tile.lef
	cp $(TOP_OPEN_LEF) $(HANDOFF)/cpr_top/cpr_top.lef
	cp $(TOP)/views/m7_tracks.txt $(HANDOFF)/cpr_top/
	mkdir -p $(HANDOFF)/scripts $(HANDOFF)/records $(HANDOFF)/doc
	cp flow/slice_place.py $(TILE)/slice_place.tcl $(TILE)/slice_sites.csv $(HANDOFF)/scripts/
	cp runs/*.rst runs/*.csv $(HANDOFF)/records/
	cp -r doc/integration.rst doc/interface.rst doc/figures $(HANDOFF)/doc/
	tclsh flow/check_sdc.tcl $(HANDOFF)/*/*.sdc > $(HANDOFF)/sdc-check.txt || { cat $(HANDOFF)/sdc-check.txt; exit 1; }
	cp $(HANDOFF)/view-check.txt $(HANDOFF)/cpr_top/
	python3 flow/handoff_manifest.py --folder $(HANDOFF) --out $(HANDOFF)/MANIFEST.tsv
	ls -l $(HANDOFF)/*
	@grep -q "^result: pass" $(HANDOFF)/view-check.txt || { echo "handoff: the views miss the top's own timing"; exit 1; }

# routed pictures
route-pictures: runs/cpr_tile-route.png runs/cpr_top-route.png
runs/cpr_tile-route.png: $(TILE)/8_final.odb $(SCRIPTS)/picture.tcl
	PICTURE_LEFS='$(TECH_LEF) $(CELL_LEFS)' PICTURE_DEF=$(TILE)/final.def PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=800 \
	  $(call view_command,$(SCRIPTS)/picture.tcl,$(TILE)/logs/route_picture.log)
runs/cpr_top-route.png: $(TOP)/8_final.odb $(SCRIPTS)/picture.tcl
	PICTURE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TILE_LEF)' PICTURE_DEF=$(TOP)/final.def PICTURE_PNG=$(abspath $@) \
	  PICTURE_WIDTH=1200 $(call view_command,$(SCRIPTS)/picture.tcl,$(TOP)/logs/route_picture.log)

# the figure tables of the integration notes, from the reports of the final databases' sign-off run named RUN
# EARLIER names the tag of an earlier release, whose rows stay beside the new ones
# EARLIER may also be a commit, since a clone may come without tags.
# FIGURES_TOP, FIGURES_TILE, FIGURES_VIEWS and FIGURES_VIEW_CHECK name the sign-off runs, views and view check
# (release 3.0's)
EARLIER_FIGURES = build/figures/$(EARLIER)
FIGURES_TOP ?= cpr_top_fast
FIGURES_TILE ?= cpr_tile_fast
FIGURES_VIEWS ?= build/fast/views
FIGURES_VIEW_CHECK ?= build/fast/handoff/view-check.txt
FIGURES_SPREAD ?= runs/fast/check-ir-spread.txt
integration-figures: flow/integration_figures.py
	@test -n "$(RUN)" || { echo "integration-figures: name the run with RUN=NAME"; exit 1; }
	$(if $(EARLIER),mkdir -p $(EARLIER_FIGURES) && for name in stream clock power; do \
	  git show $(EARLIER):doc/figures/$$name.rst > $(EARLIER_FIGURES)/$$name.rst || exit 1; done)
	python3 flow/integration_figures.py --run $(RUN) --top-report build/signoff/$(FIGURES_TOP)/report.json \
	  --tile-report build/signoff/$(FIGURES_TILE)/report.json --views $(FIGURES_VIEWS) --view-check $(FIGURES_VIEW_CHECK) \
	  --spread-check $(FIGURES_SPREAD) --out doc/figures $(if $(EARLIER),--earlier $(EARLIER_FIGURES))

# the bump feed points of the top's sign-off configuration, from its final M9 straps
top-sources: $(TOP)/8_final.odb flow/power_sources.py
	python3 flow/power_sources.py --def $(TOP)/final.def --toml signoff/cpr_top.toml

# sign-off: every level from its sources to GDS, the command at each level, tile first, then the project's own checks
-include flow/checks.mk

# the ECO on the routed top, after the checks whose file lists it reuses
include eco/slip/eco.mk

# release 2.1's derivative top and its tile, after the ECO whose patched sources it builds
include flow/narrow.mk

# release 3.0, the 1.125 GHz speed grade of release 2.1
include flow/fast.mk

# release 4.0, release 2.1's block on a memory set of single-port SRAMs
include flow/sp.mk
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
signoff-tile: $(TILE)/final.gds $(TILE_LEF)
	signoff run signoff/cpr_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/cpr_tile
signoff-top: $(TOP)/final.gds
	signoff run signoff/cpr_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/cpr_top
signoff-slip: eco
	signoff run signoff/cpr_top_slip.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/cpr_top_slip
# make signoff builds and signs off the newest release, 4.0: release 2.1's tile and the single-port top, with their
# own checks. Releases 1.2, 1.3, 2.1 and 3.0 build and sign off from the same checkout under signoff-1.2,
# signoff-1.3, signoff-2.1 and signoff-3.0.
.PHONY: signoff-2.1 signoff-3.0
signoff:
	@status=0; \
	$(MAKE) sp || status=1; \
	$(MAKE) signoff-sp-tile || status=1; \
	$(MAKE) signoff-sp || status=1; \
	$(MAKE) sp-own-checks || status=1; \
	exit $$status

signoff-3.0:
	@status=0; \
	$(MAKE) fast || status=1; \
	$(MAKE) signoff-fast-tile || status=1; \
	$(MAKE) signoff-fast || status=1; \
	$(MAKE) fast-own-checks || status=1; \
	exit $$status

signoff-2.1:
	@status=0; \
	$(MAKE) narrow || status=1; \
	$(MAKE) signoff-narrow-tile || status=1; \
	$(MAKE) signoff-narrow || status=1; \
	$(MAKE) narrow-own-checks || status=1; \
	exit $$status

signoff-1.2: gds
	@status=0; \
	$(MAKE) base-handoff || status=1; \
	$(MAKE) signoff-tile || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

signoff-1.3: gds
	@status=0; \
	$(MAKE) eco || status=1; \
	$(MAKE) signoff-slip || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	exit $$status

clean-tile:
	rm -rf $(TILE)
clean-top:
	rm -rf $(TOP)
