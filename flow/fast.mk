# Release 3.0: the 1.125 GHz speed grade, release 2.1's function, outline and pins synthesized and laid out again at
# 888 ps, in their own folders with their own constraints and settings

FAST := build/fast
FAST_SETTINGS := flow/settings/cpr_top_fast.tcl
FAST_SDC := flow/constraints/cpr_top_fast.sdc
FAST_INPUTS := $(COMMON) $(TOP_SETTINGS) $(NARROW_SETTINGS) $(FAST_SETTINGS) $(FAST_SDC)
FAST_TILE := $(FAST)/tile
FAST_TILE_SETTINGS := flow/settings/cpr_tile_fast.tcl
FAST_TILE_SDC := flow/constraints/cpr_tile_fast.sdc
FAST_TILE_SIGNOFF := build/signoff/cpr_tile_fast
FAST_PERIOD_PS := 888

FAST_TARGETS := fast fast-tile fast-synth fast-floorplan fast-place fast-cts fast-grt fast-route fast-final fast-gds \
  fast-views fast-equiv fast-handoff fast-own-checks fast-pictures signoff-fast signoff-fast-tile signoff-fast-release \
  fast-drop-in fast-tile-place fast-tile-equiv fast-check-floorplan-tile fast-records
.PHONY: $(FAST_TARGETS)

# Every target of the release runs in a make of its own whose tile folder and constraints are the release's.
ifneq ($(TILE),$(FAST_TILE))
$(FAST_TARGETS):
	@$(MAKE) --no-print-directory $@ TILE=$(FAST_TILE) TILE_SETTINGS=$(FAST_TILE_SETTINGS) TILE_SDC=$(FAST_TILE_SDC) \
	  CHECK_TILE_SIGNOFF=$(FAST_TILE_SIGNOFF)
else

fast_env = $(call layout_env,cpr_top,$(FAST),$(FAST_SDC),$(SRAM_LEFS) $(TILE_LEF),$(SS_LIBS) $(SRAM_LIBS) \
  $(call TILE_LIB,ss)) FLOW_SETTINGS=$(FAST_SETTINGS)
fast_env_corners = $(fast_env) FLOW_FAST_LIBS='$(FF_LIBS) $(SRAM_LIBS) $(call TILE_LIB,ff)'

fast: fast-handoff
fast-tile: $(TILE)/final.gds $(TILE_LEF) $(TILE_SDCS)
fast-tile-place: $(TILE)/4_place.odb
fast-tile-equiv: $(TILE)/equiv/pass
fast-check-floorplan-tile: check-floorplan-tile
fast-synth: $(FAST)/synth.v
fast-floorplan: $(FAST)/1_floorplan.odb
fast-place: $(FAST)/4_place.odb
fast-cts: $(FAST)/5_cts.odb
fast-grt: $(FAST)/6_grt.odb
fast-route: $(FAST)/7_route.odb
fast-final: $(FAST)/8_final.odb
fast-gds: $(FAST)/final.gds

# the patched RTL of releases 1.3 and 2.1 synthesized at 888 ps, the tiles as black boxes
$(FAST)/synth.v: $(ECO_SOURCE)/.patched $(FAST_SDC) $(SYNTH_SCRIPT) flow/kit.mk tools/tools.mk
	@mkdir -p $(FAST)/logs
	$(call stage,$(ECO_TOP_RTL) $(FAST_SDC) $(SYNTH_SCRIPT) flow/kit.mk tools/tools.mk,\
	  $(call synth_command,cpr_top,$(FAST),$(ECO_TOP_RTL),cpr_tile,$(FAST_SDC),$(SRAM_LIBS),$(ECO_SOURCE)/rtl))

$(FAST)/1_floorplan.odb: $(FAST)/synth.v $(TILE_LEF) $(SCRIPTS)/floorplan.tcl $(FAST_INPUTS)
	$(call stage,$^ $(call TILE_LIB,ss),mkdir -p $(FAST)/logs && \
	  $(fast_env) $(call pnr_command,$(SCRIPTS)/floorplan.tcl,$(FAST)/logs/1_floorplan.log))

$(FAST)/2_pdn.odb: $(FAST)/1_floorplan.odb $(SCRIPTS)/pdn.tcl $(FAST_INPUTS)
	$(call stage,$^,$(fast_env) $(call pnr_command,$(SCRIPTS)/pdn.tcl,$(FAST)/logs/2_pdn.log))

$(FAST)/3_scan.odb: $(FAST)/2_pdn.odb $(SCRIPTS)/scan.tcl $(FAST_INPUTS)
	$(call stage,$^,$(fast_env) $(call pnr_command,$(SCRIPTS)/scan.tcl,$(FAST)/logs/3_scan.log))

$(FAST)/4_place.odb: $(FAST)/3_scan.odb $(SCRIPTS)/place.tcl $(SPARES) $(FAST_INPUTS)
	$(call stage,$^ $(call TILE_LIB,ss),$(fast_env) $(call pnr_command,$(SCRIPTS)/place.tcl,$(FAST)/logs/4_place.log))

$(FAST)/5_cts.odb: $(FAST)/4_place.odb $(SCRIPTS)/cts.tcl $(SPARES) $(FAST_INPUTS)
	$(call stage,$^ $(foreach corner,ss ff,$(call TILE_LIB,$(corner))),\
	  $(fast_env_corners) $(call pnr_command,$(SCRIPTS)/cts.tcl,$(FAST)/logs/5_cts.log))

$(FAST)/6_grt.odb: $(FAST)/5_cts.odb $(SCRIPTS)/grt.tcl $(SPARES) $(FAST_INPUTS)
	$(call stage,$^,$(fast_env_corners) $(call pnr_command,$(SCRIPTS)/grt.tcl,$(FAST)/logs/6_grt.log))

$(FAST)/7_route.odb: $(FAST)/6_grt.odb $(SCRIPTS)/route.tcl $(SPARES) $(FAST_INPUTS)
	$(call stage,$^,$(fast_env_corners) $(call pnr_command,$(SCRIPTS)/route.tcl,$(FAST)/logs/7_route.log))

$(FAST)/8_final.odb: $(FAST)/7_route.odb $(SCRIPTS)/final.tcl $(SPARES) $(FAST_INPUTS)
	$(call stage,$^,$(fast_env_corners) $(call pnr_command,$(SCRIPTS)/final.tcl,$(FAST)/logs/8_final.log))

$(FAST)/final.gds: $(FAST)/8_final.odb $(TILE)/final.gds $(SCRIPTS)/gds.py
	$(call stream,cpr_top,$(FAST),$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TILE_LEF),$(CELL_GDS) $(TILE)/final.gds)

# views for the hand-off: LEF, and Liberty and SPEF at each corner, one corner a session
FAST_LEF := $(FAST)/views/cpr_top.lef
fast-views: $(FAST_LEF)
$(FAST_LEF): $(FAST)/8_final.odb $(SCRIPTS)/abstract.tcl $(VIEW_TABLES) $(FAST_INPUTS)
	$(call stage,$^ $(foreach corner,$(CORNERS),$(call TILE_LIB,$(corner))),$(foreach corner,$(CORNERS),\
	  $(call layout_env,cpr_top,$(FAST),$(FAST_SDC),$(SRAM_LEFS) $(TILE_LEF),$(corner_libs_$(corner)) $(SRAM_LIBS) \
	  $(call TILE_LIB,$(corner))) FLOW_SETTINGS=$(FAST_SETTINGS) ABSTRACT_STAGE=8_final ABSTRACT_CORNER=$(corner) \
	  SDC_FOR_VIEWS=1 $(call pnr_command,$(SCRIPTS)/abstract.tcl,$(FAST)/logs/abstract_$(corner).log) &&) true)

$(FAST)/views/cpr_top_%.sdc: $(FAST)/8_final.odb $(TILE_LEF) $(FAST_SDC) $(SCRIPTS)/handoff_sdc.tcl \
  $(SCRIPTS)/sdc_replay.tcl flow/check_sdc.tcl
	$(call handoff_sdc_recipe,$(fast_env_corners),$(FAST))

$(FAST)/views/port_timing_%.tsv: $(FAST_LEF) $(FAST)/views/cpr_top_func.sdc $(SCRIPTS)/port_timing.tcl
	@mkdir -p $(@D)
	$(call layout_env,cpr_top,$(FAST),$(FAST_SDC),$(SRAM_LEFS) $(TILE_LEF),$(corner_libs_$*) $(SRAM_LIBS) \
	  $(call TILE_LIB,$*)) FLOW_SETTINGS=$(FAST_SETTINGS) PORT_CORNER=$* PORT_SDC=$(FAST)/views/cpr_top_func.sdc \
	  PORT_SPEF=$(FAST)/views/cpr_top_$*.spef PORT_TIMING=$@.new \
	  $(call pnr_command,$(SCRIPTS)/port_timing.tcl,$(FAST)/logs/port_timing_$*.log)
	mv $@.new $@

FAST_HANDOFF := $(FAST)/handoff
$(FAST_HANDOFF)/view-check.txt: $(foreach corner,$(CORNERS),$(FAST)/views/port_timing_$(corner).tsv) flow/check_views.py
	@mkdir -p $(@D)
	python3 flow/check_views.py --sdc $(FAST)/views/cpr_top_func.sdc --tolerance-ps $(VIEW_TOLERANCE_PS) \
	  --tolerance-pct $(VIEW_TOLERANCE_PCT) --report $@.new \
	  --corners $(foreach corner,$(CORNERS),$(corner):$(FAST)/views/cpr_top_$(corner).lib:$(FAST)/views/port_timing_$(corner).tsv) \
	  || grep -q "^result: FAIL" $@.new
	mv $@.new $@

$(FAST)/views/cpr_top.open.lef: $(FAST_LEF) $(FAST)/final.gds flow/lef_open_tracks.py
	python3 flow/lef_open_tracks.py --lef $(FAST_LEF) --def $(FAST)/final.def --gds $(FAST)/final.gds \
	  --tech-lef $(TECH_LEF) --layer M7 --out $@.new --report $(FAST)/views/m7_tracks.txt
	mv $@.new $@

# equivalence of the final netlist with the patched RTL, the tiles as black boxes, in functional mode
# The copy that the proof reads has each tile's scan inputs back on the scan_in ports, as in the RTL.
fast-equiv: $(FAST)/equiv/pass
$(FAST)/equiv/pass: $(FAST)/8_final.odb $(ECO_SOURCE)/.patched eco/slip/unstitch.py $(SCRIPTS)/netlist.tcl
	rm -rf $(FAST)/equiv
	mkdir -p $(FAST)/equiv/in
	$(fast_env) NETLIST_STAGE=8_final NETLIST_DROP_PORTS='scan_out*' NETLIST_FILE=$(FAST)/equiv/stitched.v \
	  $(call pnr_command,$(SCRIPTS)/netlist.tcl,$(FAST)/logs/equiv_netlist.log)
	python3 eco/slip/unstitch.py --netlist $(FAST)/equiv/stitched.v --out $(FAST)/equiv/in/netlist.v
	$(call equiv_boxed_ref_command,cpr_top,$(FAST)/equiv,scan_out,$(ECO_TOP_RTL),$(ECO_SOURCE)/rtl,cpr_tile,$(SRAM_LIBS))
	$(call equiv_boxed_job_command,cpr_top,$(FAST)/equiv,{scan_en: 0},$(subst $(space),$(comma)$(space),$(ECO_PHYSICAL_CELLS)),$(SRAM_LIBS))
	touch $@

# drop-in: the top's hand-off LEF pins against release 2.1's, from a table that flow/compare_views.py wrote from
# release 2.1's view
# The speed grade's Liberty is new at the new clock, so its port timing is held only to the top's own timing.
FAST_DROP_IN_PINS := flow/reference/cpr_top-2.1-pins.tsv
FAST_REPORTS := $(FAST)/checks/reports
fast-drop-in: $(FAST)/views/cpr_top.open.lef flow/compare_views.py
	@mkdir -p $(FAST_REPORTS)
	python3 flow/compare_views.py pins --lef $(FAST)/views/cpr_top.open.lef --reference $(FAST_DROP_IN_PINS) \
	  --report $(FAST_REPORTS)/check-drop-in-pins.txt

# release 3.0's hand-off: its tile and top
FAST_SDCS := $(foreach mode,$(HANDOFF_MODES),$(FAST)/views/cpr_top_$(mode).sdc)
fast-handoff: $(TILE)/final.gds $(TILE_LEF) $(TILE_SDCS) $(FAST)/final.gds $(FAST)/views/cpr_top.open.lef \
  $(FAST_SDCS) $(FAST_HANDOFF)/view-check.txt $(FAST)/equiv/pass flow/handoff_manifest.py
	rm -rf $(addprefix $(FAST_HANDOFF)/,cpr_tile cpr_top scripts records doc MANIFEST.tsv)
	mkdir -p $(FAST_HANDOFF)/cpr_tile $(FAST_HANDOFF)/cpr_top $(FAST_HANDOFF)/scripts $(FAST_HANDOFF)/records \
	  $(FAST_HANDOFF)/doc
	cp $(TILE)/final.gds $(FAST_HANDOFF)/cpr_tile/cpr_tile.gds
	cp $(TILE)/final.v $(FAST_HANDOFF)/cpr_tile/cpr_tile.v
	cp $(TILE)/reports/spares.tsv $(FAST_HANDOFF)/cpr_tile/cpr_tile_spares.tsv
	cp $(TILE_LEF) $(FAST_HANDOFF)/cpr_tile/cpr_tile.lef
	cp $(FAST)/final.gds $(FAST_HANDOFF)/cpr_top/cpr_top.gds
	cp $(FAST)/final.v $(FAST_HANDOFF)/cpr_top/cpr_top.v
	cp $(FAST)/reports/spares.tsv $(FAST_HANDOFF)/cpr_top/cpr_top_spares.tsv
	cp $(FAST)/views/cpr_top.open.lef $(FAST_HANDOFF)/cpr_top/cpr_top.lef
	cp $(FAST)/views/m7_tracks.txt $(FAST)/reports/scan_chains.txt $(FAST_HANDOFF)/cpr_top/
	for mode in $(HANDOFF_MODES); do \
	  cp $(TILE)/views/cpr_tile_$$mode.sdc $(FAST_HANDOFF)/cpr_tile/ && \
	  cp $(FAST)/views/cpr_top_$$mode.sdc $(FAST_HANDOFF)/cpr_top/ || exit 1; done
	for corner in $(CORNERS); do \
	  cp $(TILE)/views/cpr_tile_$$corner.lib $(TILE)/views/cpr_tile_$$corner.spef $(FAST_HANDOFF)/cpr_tile/ && \
	  cp $(FAST)/views/cpr_top_$$corner.lib $(FAST)/views/cpr_top_$$corner.spef $(FAST_HANDOFF)/cpr_top/ \
	  || exit 1; done
	cp flow/slice_place.py $(TILE)/slice_place.tcl $(TILE)/slice_sites.csv $(FAST_HANDOFF)/scripts/
	cp runs/*.rst runs/*.csv $(FAST_HANDOFF)/records/
	cp -r doc/integration.rst doc/interface.rst doc/figures $(FAST_HANDOFF)/doc/
	tclsh flow/check_sdc.tcl $(FAST_HANDOFF)/*/*.sdc > $(FAST_HANDOFF)/sdc-check.txt \
	  || { cat $(FAST_HANDOFF)/sdc-check.txt; exit 1; }
	cp $(FAST_HANDOFF)/view-check.txt $(FAST_HANDOFF)/cpr_top/
	python3 flow/handoff_manifest.py --folder $(FAST_HANDOFF) --out $(FAST_HANDOFF)/MANIFEST.tsv
	@grep -q "^result: pass" $(FAST_HANDOFF)/view-check.txt || { echo "fast-handoff: the views miss the top's own timing"; exit 1; }
	@echo "fast-handoff: $(FAST_HANDOFF)"

# sign-off of the release's tile and top, the top with the patched bench and the ECO's cases
signoff-fast-tile: $(TILE)/final.gds $(TILE_LEF)
	signoff run signoff/cpr_tile_fast.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(FAST_TILE_SIGNOFF)
signoff-fast: $(FAST)/final.gds $(FAST)/synth.v $(ECO)/cases/.generated $(TILE)/final.gds $(TILE_LEF)
	signoff run signoff/cpr_top_fast.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/cpr_top_fast

# the release bars at both levels, each into a folder of its own
signoff-fast-release: fast
	@status=0; \
	signoff run signoff/cpr_tile_fast.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/release-fast-tile || status=1; \
	signoff run signoff/cpr_top_fast.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/release-fast || status=1; \
	exit $$status

# own checks on the release's databases, with the patched bench and RTL, into the build folder: the drop again with
# the odd bump column on the other rail, crosstalk timing at each level, the drop-in pins, and the flag's runs on its
# gates; fast-records copies the reports into runs/fast
FAST_CHECK_SETTINGS = CHECK_TOP=$(FAST) CHECKS=$(FAST)/checks REPORTS=$(FAST_REPORTS) \
  CHECK_TILE_SIGNOFF=$(FAST_TILE_SIGNOFF) CHECK_BENCH=$(ECO_SOURCE)/tb/cpr_tb.sv CHECK_RTL=$(ECO_SOURCE)/rtl \
  CHECK_CONFIG=signoff/cpr_top_fast.toml CHECK_SIGNOFF=build/signoff/cpr_top_fast TOP_SETTINGS=$(FAST_SETTINGS) \
  TOP_SDC=$(FAST_SDC) CLOCK_PERIOD_PS=$(FAST_PERIOD_PS) TOP_LIMITS=signoff/cpr_top_fast.limits.toml
fast-own-checks: $(FAST)/8_final.odb $(FAST_SDCS) $(ECO)/cases/.generated
	@status=0; \
	$(MAKE) own-checks $(FAST_CHECK_SETTINGS) || status=1; \
	rm -f $(FAST_REPORTS)/check-ir-spread-swapped.txt; \
	$(MAKE) check-ir-spread $(FAST_CHECK_SETTINGS) IR_FIRST_COLUMN=VSS \
	  IR_REPORT=check-ir-spread-swapped.txt || status=1; \
	[ -f $(FAST_REPORTS)/check-ir-spread-swapped.txt ] || printf '%s\n' "Generated by flow/fast.mk (fast-own-checks)" "" \
	  "check-ir-spread with the rails swapped could not run" "result: FAIL" > $(FAST_REPORTS)/check-ir-spread-swapped.txt; \
	rm -f $(FAST_REPORTS)/check-crosstalk.txt; \
	$(MAKE) check-crosstalk $(FAST_CHECK_SETTINGS) CHECK_STAGE=8_final || status=1; \
	[ -f $(FAST_REPORTS)/check-crosstalk.txt ] || printf '%s\n' "Generated by flow/fast.mk (fast-own-checks)" "" \
	  "check-crosstalk could not run" "result: FAIL" > $(FAST_REPORTS)/check-crosstalk.txt; \
	rm -f $(FAST_REPORTS)/check-drop-in-pins.txt; \
	$(MAKE) fast-drop-in $(FAST_CHECK_SETTINGS) || status=1; \
	[ -f $(FAST_REPORTS)/check-drop-in-pins.txt ] || printf '%s\n' "Generated by flow/fast.mk (fast-own-checks)" "" \
	  "fast-drop-in could not run" "result: FAIL" > $(FAST_REPORTS)/check-drop-in-pins.txt; \
	rm -f $(FAST_REPORTS)/check-slip-gates.txt; \
	$(MAKE) eco-slip-gates $(FAST_CHECK_SETTINGS) || status=1; \
	[ -f $(FAST_REPORTS)/check-slip-gates.txt ] || printf '%s\n' "Generated by flow/fast.mk (fast-own-checks)" "" \
	  "eco-slip-gates could not run" "result: FAIL" > $(FAST_REPORTS)/check-slip-gates.txt; \
	exit $$status

# the committed records of the own checks, renewed from the last fast-own-checks
fast-records:
	@test -n "$$(ls $(FAST_REPORTS)/*.txt 2>/dev/null)" || { echo "fast-records: run make fast-own-checks first"; exit 1; }
	mkdir -p runs/fast
	cp $(FAST_REPORTS)/*.txt runs/fast/

# the release placed and routed, and its tile routed, as the flow draws each level
fast-pictures: runs/cpr_top_fast-place.png runs/cpr_top_fast-route.png runs/cpr_tile_fast-route.png
runs/cpr_tile_fast-route.png: $(TILE)/8_final.odb $(SCRIPTS)/picture.tcl
	PICTURE_LEFS='$(TECH_LEF) $(CELL_LEFS)' PICTURE_DEF=$(TILE)/final.def PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=800 \
	  $(call view_command,$(SCRIPTS)/picture.tcl,$(TILE)/logs/route_picture.log)
runs/cpr_top_fast-place.png: $(FAST)/4_place.odb $(SCRIPTS)/picture.tcl
	PICTURE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TILE_LEF)' PICTURE_DEF=$(FAST)/4_place.def \
	  PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=1600 $(call view_command,$(SCRIPTS)/picture.tcl,$(FAST)/logs/picture.log)
runs/cpr_top_fast-route.png: $(FAST)/8_final.odb $(SCRIPTS)/picture.tcl
	PICTURE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TILE_LEF)' PICTURE_DEF=$(FAST)/final.def \
	  PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=1200 $(call view_command,$(SCRIPTS)/picture.tcl,$(FAST)/logs/route_picture.log)

endif
