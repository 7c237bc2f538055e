# Release 2.1: the derivative top on a narrower outline, with release 1.3's function in its base layers, both levels
# timed and repaired with crosstalk
# Its sources are the ECO's patched copies (eco/slip/eco.mk), and it builds in its own folder with its own tile. The
# tile is release 1.2's RTL and floorplan laid out again with the crosstalk term; releases 1.2 and 1.3 keep theirs.

NARROW := build/narrow
NARROW_SETTINGS := flow/settings/cpr_top_narrow.tcl
NARROW_INPUTS := $(COMMON) $(TOP_SETTINGS) $(NARROW_SETTINGS) $(TOP_SDC)
NARROW_TILE := $(NARROW)/tile
NARROW_TILE_SETTINGS := flow/settings/cpr_tile_narrow.tcl
NARROW_TILE_SIGNOFF := build/signoff/cpr_tile_narrow

NARROW_TARGETS := narrow narrow-tile narrow-synth narrow-floorplan narrow-place narrow-cts narrow-grt narrow-route \
  narrow-final narrow-gds narrow-views narrow-equiv narrow-handoff narrow-own-checks narrow-pictures signoff-narrow \
  signoff-narrow-tile signoff-release narrow-drop-in narrow-records narrow-tile-place narrow-tile-equiv narrow-check-floorplan-tile
.PHONY: $(NARROW_TARGETS)

# Every target of the release runs in a make of its own whose tile folder is the release's.
ifneq ($(TILE),$(NARROW_TILE))
$(NARROW_TARGETS):
	@$(MAKE) --no-print-directory $@ TILE=$(NARROW_TILE) TILE_SETTINGS=$(NARROW_TILE_SETTINGS) \
	  CHECK_TILE_SIGNOFF=$(NARROW_TILE_SIGNOFF)
else

narrow_env = $(call layout_env,cpr_top,$(NARROW),$(TOP_SDC),$(SRAM_LEFS) $(TILE_LEF),$(SS_LIBS) $(SRAM_LIBS) \
  $(call TILE_LIB,ss)) FLOW_SETTINGS=$(NARROW_SETTINGS)
narrow_env_corners = $(narrow_env) FLOW_FAST_LIBS='$(FF_LIBS) $(SRAM_LIBS) $(call TILE_LIB,ff)'

narrow: narrow-handoff
narrow-tile: $(TILE)/final.gds $(TILE_LEF) $(TILE_SDCS)
narrow-tile-place: $(TILE)/4_place.odb
narrow-tile-equiv: $(TILE)/equiv/pass
narrow-check-floorplan-tile: check-floorplan-tile
narrow-synth: $(NARROW)/synth.v
narrow-floorplan: $(NARROW)/1_floorplan.odb
narrow-place: $(NARROW)/4_place.odb
narrow-cts: $(NARROW)/5_cts.odb
narrow-grt: $(NARROW)/6_grt.odb
narrow-route: $(NARROW)/7_route.odb
narrow-final: $(NARROW)/8_final.odb
narrow-gds: $(NARROW)/final.gds

# the patched RTL as the ECO resynthesized it, the tiles as black boxes
$(NARROW)/synth.v: $(ECO)/synth.v
	@mkdir -p $(NARROW)/logs
	cp $< $@

$(NARROW)/1_floorplan.odb: $(NARROW)/synth.v $(TILE_LEF) $(SCRIPTS)/floorplan.tcl $(NARROW_INPUTS)
	$(call stage,$^ $(call TILE_LIB,ss),mkdir -p $(NARROW)/logs && \
	  $(narrow_env) $(call pnr_command,$(SCRIPTS)/floorplan.tcl,$(NARROW)/logs/1_floorplan.log))

$(NARROW)/2_pdn.odb: $(NARROW)/1_floorplan.odb $(SCRIPTS)/pdn.tcl $(NARROW_INPUTS)
	$(call stage,$^,$(narrow_env) $(call pnr_command,$(SCRIPTS)/pdn.tcl,$(NARROW)/logs/2_pdn.log))

$(NARROW)/3_scan.odb: $(NARROW)/2_pdn.odb $(SCRIPTS)/scan.tcl $(NARROW_INPUTS)
	$(call stage,$^,$(narrow_env) $(call pnr_command,$(SCRIPTS)/scan.tcl,$(NARROW)/logs/3_scan.log))

$(NARROW)/4_place.odb: $(NARROW)/3_scan.odb $(SCRIPTS)/place.tcl $(SPARES) $(NARROW_INPUTS)
	$(call stage,$^ $(call TILE_LIB,ss),$(narrow_env) $(call pnr_command,$(SCRIPTS)/place.tcl,$(NARROW)/logs/4_place.log))

$(NARROW)/5_cts.odb: $(NARROW)/4_place.odb $(SCRIPTS)/cts.tcl $(SPARES) $(NARROW_INPUTS)
	$(call stage,$^ $(foreach corner,ss ff,$(call TILE_LIB,$(corner))),\
	  $(narrow_env_corners) $(call pnr_command,$(SCRIPTS)/cts.tcl,$(NARROW)/logs/5_cts.log))

$(NARROW)/6_grt.odb: $(NARROW)/5_cts.odb $(SCRIPTS)/grt.tcl $(SPARES) $(NARROW_INPUTS)
	$(call stage,$^,$(narrow_env_corners) $(call pnr_command,$(SCRIPTS)/grt.tcl,$(NARROW)/logs/6_grt.log))

$(NARROW)/7_route.odb: $(NARROW)/6_grt.odb $(SCRIPTS)/route.tcl $(SPARES) $(NARROW_INPUTS)
	$(call stage,$^,$(narrow_env_corners) $(call pnr_command,$(SCRIPTS)/route.tcl,$(NARROW)/logs/7_route.log))

$(NARROW)/8_final.odb: $(NARROW)/7_route.odb $(SCRIPTS)/final.tcl $(SPARES) $(NARROW_INPUTS)
	$(call stage,$^,$(narrow_env_corners) $(call pnr_command,$(SCRIPTS)/final.tcl,$(NARROW)/logs/8_final.log))

$(NARROW)/final.gds: $(NARROW)/8_final.odb $(TILE)/final.gds $(SCRIPTS)/gds.py
	$(call stream,cpr_top,$(NARROW),$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TILE_LEF),$(CELL_GDS) $(TILE)/final.gds)

# views for the hand-off: LEF, and Liberty and SPEF at each corner, one corner a session
NARROW_LEF := $(NARROW)/views/cpr_top.lef
narrow-views: $(NARROW_LEF)
$(NARROW_LEF): $(NARROW)/8_final.odb $(SCRIPTS)/abstract.tcl $(VIEW_TABLES) $(NARROW_INPUTS)
	$(call stage,$^ $(foreach corner,$(CORNERS),$(call TILE_LIB,$(corner))),$(foreach corner,$(CORNERS),\
	  $(call layout_env,cpr_top,$(NARROW),$(TOP_SDC),$(SRAM_LEFS) $(TILE_LEF),$(corner_libs_$(corner)) $(SRAM_LIBS) \
	  $(call TILE_LIB,$(corner))) FLOW_SETTINGS=$(NARROW_SETTINGS) ABSTRACT_STAGE=8_final ABSTRACT_CORNER=$(corner) \
	  SDC_FOR_VIEWS=1 $(call pnr_command,$(SCRIPTS)/abstract.tcl,$(NARROW)/logs/abstract_$(corner).log) &&) true)

$(NARROW)/views/cpr_top_%.sdc: $(NARROW)/8_final.odb $(TILE_LEF) $(TOP_SDC) $(SCRIPTS)/handoff_sdc.tcl \
  $(SCRIPTS)/sdc_replay.tcl flow/check_sdc.tcl
	$(call handoff_sdc_recipe,$(narrow_env_corners),$(NARROW))

$(NARROW)/views/port_timing_%.tsv: $(NARROW_LEF) $(NARROW)/views/cpr_top_func.sdc $(SCRIPTS)/port_timing.tcl
	@mkdir -p $(@D)
	$(call layout_env,cpr_top,$(NARROW),$(TOP_SDC),$(SRAM_LEFS) $(TILE_LEF),$(corner_libs_$*) $(SRAM_LIBS) \
	  $(call TILE_LIB,$*)) FLOW_SETTINGS=$(NARROW_SETTINGS) PORT_CORNER=$* PORT_SDC=$(NARROW)/views/cpr_top_func.sdc \
	  PORT_SPEF=$(NARROW)/views/cpr_top_$*.spef PORT_TIMING=$@.new \
	  $(call pnr_command,$(SCRIPTS)/port_timing.tcl,$(NARROW)/logs/port_timing_$*.log)
	mv $@.new $@

NARROW_HANDOFF := $(NARROW)/handoff
$(NARROW_HANDOFF)/view-check.txt: $(foreach corner,$(CORNERS),$(NARROW)/views/port_timing_$(corner).tsv) flow/check_views.py
	@mkdir -p $(@D)
	python3 flow/check_views.py --sdc $(NARROW)/views/cpr_top_func.sdc --tolerance-ps $(VIEW_TOLERANCE_PS) \
	  --tolerance-pct $(VIEW_TOLERANCE_PCT) --report $@.new \
	  --corners $(foreach corner,$(CORNERS),$(corner):$(NARROW)/views/cpr_top_$(corner).lib:$(NARROW)/views/port_timing_$(corner).tsv) \
	  || grep -q "^result: FAIL" $@.new
	mv $@.new $@

$(NARROW)/views/cpr_top.open.lef: $(NARROW_LEF) $(NARROW)/final.gds flow/lef_open_tracks.py
	python3 flow/lef_open_tracks.py --lef $(NARROW_LEF) --def $(NARROW)/final.def --gds $(NARROW)/final.gds \
	  --tech-lef $(TECH_LEF) --layer M7 --out $@.new --report $(NARROW)/views/m7_tracks.txt
	mv $@.new $@

# equivalence of the final netlist with the patched RTL, the tiles as black boxes, in functional mode
# The copy that the proof reads has each tile's scan inputs back on the scan_in ports, as in the RTL.
narrow-equiv: $(NARROW)/equiv/pass
$(NARROW)/equiv/pass: $(NARROW)/8_final.odb $(ECO_SOURCE)/.patched eco/slip/unstitch.py $(SCRIPTS)/netlist.tcl
	rm -rf $(NARROW)/equiv
	mkdir -p $(NARROW)/equiv/in
	$(narrow_env) NETLIST_STAGE=8_final NETLIST_DROP_PORTS='scan_out*' NETLIST_FILE=$(NARROW)/equiv/stitched.v \
	  $(call pnr_command,$(SCRIPTS)/netlist.tcl,$(NARROW)/logs/equiv_netlist.log)
	python3 eco/slip/unstitch.py --netlist $(NARROW)/equiv/stitched.v --out $(NARROW)/equiv/in/netlist.v
	$(call equiv_boxed_ref_command,cpr_top,$(NARROW)/equiv,scan_out,$(ECO_TOP_RTL),$(ECO_SOURCE)/rtl,cpr_tile,$(SRAM_LIBS))
	$(call equiv_boxed_job_command,cpr_top,$(NARROW)/equiv,{scan_en: 0},$(subst $(space),$(comma)$(space),$(ECO_PHYSICAL_CELLS)),$(SRAM_LIBS))
	touch $@

# drop-in: the top's hand-off LEF pins and its Liberty port timing against release 2.0's, from tables that
# flow/compare_views.py wrote from release 2.0's views
DROP_IN_PINS := flow/reference/cpr_top-2.0-pins.tsv
DROP_IN_LIBERTY := flow/reference/cpr_top-2.0-liberty.tsv
DROP_IN_TOLERANCE_PCT := 2
NARROW_REPORTS := $(NARROW)/checks/reports
.PHONY: narrow-drop-in
narrow-drop-in: $(NARROW)/views/cpr_top.open.lef flow/compare_views.py
	@mkdir -p $(NARROW_REPORTS); status=0; \
	python3 flow/compare_views.py pins --lef $(NARROW)/views/cpr_top.open.lef --reference $(DROP_IN_PINS) \
	  --report $(NARROW_REPORTS)/check-drop-in-pins.txt || status=1; \
	python3 flow/compare_views.py liberty --lib $(foreach corner,$(CORNERS),$(corner):$(NARROW)/views/cpr_top_$(corner).lib) \
	  --reference $(DROP_IN_LIBERTY) --tolerance-pct $(DROP_IN_TOLERANCE_PCT) --floor-ps 1 \
	  --report $(NARROW_REPORTS)/check-drop-in-liberty.txt || status=1; \
	tail -n 1 $(NARROW_REPORTS)/check-drop-in-pins.txt $(NARROW_REPORTS)/check-drop-in-liberty.txt; exit $$status

# release 2.1's hand-off: its tile and the derivative top
NARROW_SDCS := $(foreach mode,$(HANDOFF_MODES),$(NARROW)/views/cpr_top_$(mode).sdc)
narrow-handoff: $(TILE)/final.gds $(TILE_LEF) $(TILE_SDCS) $(NARROW)/final.gds $(NARROW)/views/cpr_top.open.lef \
  $(NARROW_SDCS) $(NARROW_HANDOFF)/view-check.txt $(NARROW)/equiv/pass flow/handoff_manifest.py
	rm -rf $(addprefix $(NARROW_HANDOFF)/,cpr_tile cpr_top scripts records doc MANIFEST.tsv)
	mkdir -p $(NARROW_HANDOFF)/cpr_tile $(NARROW_HANDOFF)/cpr_top $(NARROW_HANDOFF)/scripts $(NARROW_HANDOFF)/records \
	  $(NARROW_HANDOFF)/doc
	cp $(TILE)/final.gds $(NARROW_HANDOFF)/cpr_tile/cpr_tile.gds
	cp $(TILE)/final.v $(NARROW_HANDOFF)/cpr_tile/cpr_tile.v
	cp $(TILE)/reports/spares.tsv $(NARROW_HANDOFF)/cpr_tile/cpr_tile_spares.tsv
	cp $(TILE_LEF) $(NARROW_HANDOFF)/cpr_tile/cpr_tile.lef
	cp $(NARROW)/final.gds $(NARROW_HANDOFF)/cpr_top/cpr_top.gds
	cp $(NARROW)/final.v $(NARROW_HANDOFF)/cpr_top/cpr_top.v
	cp $(NARROW)/reports/spares.tsv $(NARROW_HANDOFF)/cpr_top/cpr_top_spares.tsv
	cp $(NARROW)/views/cpr_top.open.lef $(NARROW_HANDOFF)/cpr_top/cpr_top.lef
	cp $(NARROW)/views/m7_tracks.txt $(NARROW)/reports/scan_chains.txt $(NARROW_HANDOFF)/cpr_top/
	for mode in $(HANDOFF_MODES); do \
	  cp $(TILE)/views/cpr_tile_$$mode.sdc $(NARROW_HANDOFF)/cpr_tile/ && \
	  cp $(NARROW)/views/cpr_top_$$mode.sdc $(NARROW_HANDOFF)/cpr_top/ || exit 1; done
	for corner in $(CORNERS); do \
	  cp $(TILE)/views/cpr_tile_$$corner.lib $(TILE)/views/cpr_tile_$$corner.spef $(NARROW_HANDOFF)/cpr_tile/ && \
	  cp $(NARROW)/views/cpr_top_$$corner.lib $(NARROW)/views/cpr_top_$$corner.spef $(NARROW_HANDOFF)/cpr_top/ \
	  || exit 1; done
	cp flow/slice_place.py $(TILE)/slice_place.tcl $(TILE)/slice_sites.csv $(NARROW_HANDOFF)/scripts/
	cp runs/*.rst runs/*.csv $(NARROW_HANDOFF)/records/
	cp -r doc/integration.rst doc/interface.rst doc/figures $(NARROW_HANDOFF)/doc/
	tclsh flow/check_sdc.tcl $(NARROW_HANDOFF)/*/*.sdc > $(NARROW_HANDOFF)/sdc-check.txt \
	  || { cat $(NARROW_HANDOFF)/sdc-check.txt; exit 1; }
	cp $(NARROW_HANDOFF)/view-check.txt $(NARROW_HANDOFF)/cpr_top/
	python3 flow/handoff_manifest.py --folder $(NARROW_HANDOFF) --out $(NARROW_HANDOFF)/MANIFEST.tsv
	@grep -q "^result: pass" $(NARROW_HANDOFF)/view-check.txt || { echo "narrow-handoff: the views miss the top's own timing"; exit 1; }
	@echo "narrow-handoff: $(NARROW_HANDOFF)"

# sign-off of the release's tile, and of the derivative top with its bench the patched one and its cases the ECO's
signoff-narrow-tile: $(TILE)/final.gds $(TILE_LEF)
	signoff run signoff/cpr_tile_narrow.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(NARROW_TILE_SIGNOFF)
signoff-narrow: $(NARROW)/final.gds $(NARROW)/synth.v $(ECO)/cases/.generated $(TILE)/final.gds $(TILE_LEF)
	signoff run signoff/cpr_top_narrow.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/cpr_top_narrow

# the release bars at both levels, each into a folder of its own
signoff-release: narrow
	@status=0; \
	signoff run signoff/cpr_tile_narrow.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/release-tile || status=1; \
	signoff run signoff/cpr_top_narrow.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/release-narrow || status=1; \
	exit $$status

# own checks on the derivative's databases, with the patched bench and RTL, into the build folder, the drop again with the
# odd bump column on the other rail, crosstalk timing at each level, the drop-in comparison with release 2.0, and the
# flag's runs on its gates
# The crosstalk bound (check-crosstalk-bound) is not among them: the analysis replaces it, and the bound stays a
# record, run with NARROW_CHECK_SETTINGS (runs/crosstalk.rst).
NARROW_CHECK_SETTINGS = CHECK_TOP=$(NARROW) CHECKS=$(NARROW)/checks REPORTS=$(NARROW_REPORTS) CHECK_TILE_SIGNOFF=$(NARROW_TILE_SIGNOFF) \
  CHECK_BENCH=$(ECO_SOURCE)/tb/cpr_tb.sv CHECK_RTL=$(ECO_SOURCE)/rtl CHECK_CONFIG=signoff/cpr_top_narrow.toml \
  CHECK_SIGNOFF=build/signoff/cpr_top_narrow TOP_SETTINGS=$(NARROW_SETTINGS)
narrow-own-checks: $(NARROW)/8_final.odb $(NARROW_SDCS) $(ECO)/cases/.generated
	@status=0; \
	$(MAKE) own-checks $(NARROW_CHECK_SETTINGS) || status=1; \
	rm -f $(NARROW_REPORTS)/check-ir-spread-swapped.txt; \
	$(MAKE) check-ir-spread $(NARROW_CHECK_SETTINGS) IR_FIRST_COLUMN=VSS \
	  IR_REPORT=check-ir-spread-swapped.txt || status=1; \
	[ -f $(NARROW_REPORTS)/check-ir-spread-swapped.txt ] || printf '%s\n' "Generated by flow/narrow.mk (narrow-own-checks)" "" \
	  "check-ir-spread with the rails swapped could not run" "result: FAIL" > $(NARROW_REPORTS)/check-ir-spread-swapped.txt; \
	rm -f $(NARROW_REPORTS)/check-crosstalk.txt; \
	$(MAKE) check-crosstalk $(NARROW_CHECK_SETTINGS) CHECK_STAGE=8_final || status=1; \
	[ -f $(NARROW_REPORTS)/check-crosstalk.txt ] || printf '%s\n' "Generated by flow/narrow.mk (narrow-own-checks)" "" \
	  "check-crosstalk could not run" "result: FAIL" > $(NARROW_REPORTS)/check-crosstalk.txt; \
	rm -f $(NARROW_REPORTS)/check-drop-in-pins.txt $(NARROW_REPORTS)/check-drop-in-liberty.txt; \
	$(MAKE) narrow-drop-in $(NARROW_CHECK_SETTINGS) || status=1; \
	for report in check-drop-in-pins check-drop-in-liberty; do [ -f $(NARROW_REPORTS)/$$report.txt ] || printf '%s\n' \
	  "Generated by flow/narrow.mk (narrow-own-checks)" "" "$$report could not run" "result: FAIL" \
	  > $(NARROW_REPORTS)/$$report.txt; done; \
	rm -f $(NARROW_REPORTS)/check-slip-gates.txt; \
	$(MAKE) eco-slip-gates $(NARROW_CHECK_SETTINGS) || status=1; \
	[ -f $(NARROW_REPORTS)/check-slip-gates.txt ] || printf '%s\n' "Generated by flow/narrow.mk (narrow-own-checks)" "" \
	  "eco-slip-gates could not run" "result: FAIL" > $(NARROW_REPORTS)/check-slip-gates.txt; \
	exit $$status

# the committed records of the own checks, renewed from the last narrow-own-checks
narrow-records:
	@test -n "$$(ls $(NARROW_REPORTS)/*.txt 2>/dev/null)" || { echo "narrow-records: run make narrow-own-checks first"; exit 1; }
	mkdir -p runs/narrow
	cp $(NARROW_REPORTS)/*.txt runs/narrow/

# the derivative placed and routed, and its tile routed, as the flow draws each level
narrow-pictures: runs/cpr_top_narrow-place.png runs/cpr_top_narrow-route.png runs/cpr_tile_narrow-route.png
runs/cpr_tile_narrow-route.png: $(TILE)/8_final.odb $(SCRIPTS)/picture.tcl
	PICTURE_LEFS='$(TECH_LEF) $(CELL_LEFS)' PICTURE_DEF=$(TILE)/final.def PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=800 \
	  $(call view_command,$(SCRIPTS)/picture.tcl,$(TILE)/logs/route_picture.log)
runs/cpr_top_narrow-place.png: $(NARROW)/4_place.odb $(SCRIPTS)/picture.tcl
	PICTURE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TILE_LEF)' PICTURE_DEF=$(NARROW)/4_place.def \
	  PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=1600 $(call view_command,$(SCRIPTS)/picture.tcl,$(NARROW)/logs/picture.log)
runs/cpr_top_narrow-route.png: $(NARROW)/8_final.odb $(SCRIPTS)/picture.tcl
	PICTURE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TILE_LEF)' PICTURE_DEF=$(NARROW)/final.def \
	  PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=1200 $(call view_command,$(SCRIPTS)/picture.tcl,$(NARROW)/logs/route_picture.log)

endif
