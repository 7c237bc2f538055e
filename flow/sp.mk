# Release 4.0: release 2.1's block for a memory set of single-port SRAMs only, the delay line of each tile row on a
# pair of fakeram7_128x64 instead of a two-port register file
# Its RTL is the ECO's patched copy with sp/rtl.patch applied, and its layout scripts and floorplan check are copies
# of the frozen ones with sp/flow.patch applied, all in build/sp. The tile is release 2.1's, built by its own rules.

SP := build/sp
SP_SOURCE := $(SP)/source
SP_FLOW := $(SP)/flow
SP_SCRIPTS := $(SP_FLOW)/scripts
SP_SETTINGS := flow/settings/cpr_top_sp.tcl
SP_SDC := flow/constraints/cpr_top_sp.sdc
SP_SRAM_MACROS := fakeram7_128x64 fakeram_256x64 fakeram7_256x32
SP_TOP_RTL = $(addprefix $(SP_SOURCE)/,$(PACKAGES)) $(SP_SOURCE)/rtl/cpr_top.sv $(SP_SOURCE)/rtl/cpr_tile.sv
SP_REPORTS := $(SP)/checks/reports
SP_SIGNOFF := build/signoff/cpr_top_sp

SP_TARGETS := sp sp-source sp-flow sp-synth sp-floorplan sp-pdn sp-scan sp-place sp-cts sp-grt sp-route sp-final \
  sp-gds sp-views sp-equiv sp-handoff sp-own-checks sp-pictures sp-records sp-runs sp-check-floorplan \
  sp-check-floorplan-stage-top sp-sources sp-sram-power sp-pin-changes sp-eco-endpoints signoff-sp signoff-sp-tile signoff-sp-release
.PHONY: $(SP_TARGETS)

# Every target of the release runs in a make of its own with release 2.1's tile and this memory set's SRAMs.
ifneq ($(SP_MAKE),1)
$(SP_TARGETS):
	@$(MAKE) --no-print-directory $@ SP_MAKE=1 TILE=$(NARROW_TILE) TILE_SETTINGS=$(NARROW_TILE_SETTINGS) \
	  CHECK_TILE_SIGNOFF=$(NARROW_TILE_SIGNOFF) SRAM_MACROS='$(SP_SRAM_MACROS)'
else

SP_INPUTS = $(SP_SCRIPTS)/common.tcl flow/kit.mk tools/tools.mk $(PNR_HOOKS) $(TOP_SETTINGS) $(NARROW_SETTINGS) \
  $(SP_SETTINGS) $(SP_SDC)
SP_SPARES := $(SP_SCRIPTS)/spares.tcl
sp_env = $(call layout_env,cpr_top,$(SP),$(SP_SDC),$(SRAM_LEFS) $(TILE_LEF),$(SS_LIBS) $(SRAM_LIBS) \
  $(call TILE_LIB,ss)) FLOW_SETTINGS=$(SP_SETTINGS)
sp_env_corners = $(sp_env) FLOW_FAST_LIBS='$(FF_LIBS) $(SRAM_LIBS) $(call TILE_LIB,ff)'

sp: sp-handoff
sp-source: $(SP_SOURCE)/.patched
sp-flow: $(SP_FLOW)/.patched
sp-synth: $(SP)/synth.v
sp-floorplan: $(SP)/1_floorplan.odb
sp-pdn: $(SP)/2_pdn.odb
sp-scan: $(SP)/3_scan.odb
sp-place: $(SP)/4_place.odb
sp-cts: $(SP)/5_cts.odb
sp-grt: $(SP)/6_grt.odb
sp-route: $(SP)/7_route.odb
sp-final: $(SP)/8_final.odb
sp-gds: $(SP)/final.gds

# the ECO's patched sources with the single-port delay line
$(SP_SOURCE)/.patched: $(ECO_SOURCE)/.patched sp/rtl.patch
	rm -rf $(SP_SOURCE)
	mkdir -p $(SP_SOURCE)
	cp -r $(ECO_SOURCE)/. $(SP_SOURCE)/
	rm -f $(SP_SOURCE)/.patched
	patch -s -p1 -d $(SP_SOURCE) < sp/rtl.patch
	touch $@

# the layout scripts and the flow's Python beside them, the floorplan and grid scripts and the floorplan check patched
# to place, feed and check the SRAM pairs
$(SP_FLOW)/.patched: $(wildcard flow/scripts/* flow/*.py) sp/flow.patch
	rm -rf $(SP_FLOW)
	mkdir -p $(SP_FLOW)
	cp -r flow/scripts flow/*.py $(SP_FLOW)/
	patch -s -p2 -d $(SP_FLOW) < sp/flow.patch
	touch $@
$(SP_SCRIPTS)/%: $(SP_FLOW)/.patched ;

# the patched RTL synthesized at 941 ps, the tiles as black boxes
$(SP)/synth.v: $(SP_SOURCE)/.patched $(SP_SDC) $(SYNTH_SCRIPT) flow/kit.mk tools/tools.mk
	@mkdir -p $(SP)/logs $(SP)/reports
	$(call stage,$(filter %.sv,$(ECO_COPIED)) $(ECO_PATCHES) sp/rtl.patch $(SP_SDC) $(SYNTH_SCRIPT) flow/kit.mk tools/tools.mk,\
	  $(call synth_command,cpr_top,$(SP),$(SP_TOP_RTL),cpr_tile,$(SP_SDC),$(SRAM_LIBS),$(SP_SOURCE)/rtl))

$(SP)/1_floorplan.odb: $(SP)/synth.v $(TILE_LEF) $(SP_SCRIPTS)/floorplan.tcl $(SP_INPUTS)
	$(call stage,$^ $(call TILE_LIB,ss),mkdir -p $(SP)/logs $(SP)/reports && \
	  $(sp_env) $(call pnr_command,$(SP_SCRIPTS)/floorplan.tcl,$(SP)/logs/1_floorplan.log))

$(SP)/2_pdn.odb: $(SP)/1_floorplan.odb $(SP_SCRIPTS)/pdn.tcl $(SP_INPUTS)
	$(call stage,$^,$(sp_env) $(call pnr_command,$(SP_SCRIPTS)/pdn.tcl,$(SP)/logs/2_pdn.log))

$(SP)/3_scan.odb: $(SP)/2_pdn.odb $(SP_SCRIPTS)/scan.tcl $(SP_INPUTS)
	$(call stage,$^,$(sp_env) $(call pnr_command,$(SP_SCRIPTS)/scan.tcl,$(SP)/logs/3_scan.log))

$(SP)/4_place.odb: $(SP)/3_scan.odb $(SP_SCRIPTS)/place.tcl $(SP_SPARES) $(SP_INPUTS)
	$(call stage,$^ $(call TILE_LIB,ss),$(sp_env) $(call pnr_command,$(SP_SCRIPTS)/place.tcl,$(SP)/logs/4_place.log))

$(SP)/5_cts.odb: $(SP)/4_place.odb $(SP_SCRIPTS)/cts.tcl $(SP_SPARES) $(SP_INPUTS)
	$(call stage,$^ $(foreach corner,ss ff,$(call TILE_LIB,$(corner))),\
	  $(sp_env_corners) $(call pnr_command,$(SP_SCRIPTS)/cts.tcl,$(SP)/logs/5_cts.log))

$(SP)/6_grt.odb: $(SP)/5_cts.odb $(SP_SCRIPTS)/grt.tcl $(SP_SPARES) $(SP_INPUTS)
	$(call stage,$^,$(sp_env_corners) $(call pnr_command,$(SP_SCRIPTS)/grt.tcl,$(SP)/logs/6_grt.log))

$(SP)/7_route.odb: $(SP)/6_grt.odb $(SP_SCRIPTS)/route.tcl $(SP_SPARES) $(SP_INPUTS)
	$(call stage,$^,$(sp_env_corners) $(call pnr_command,$(SP_SCRIPTS)/route.tcl,$(SP)/logs/7_route.log))

# the final database, then the ECO that closes the crosstalk check on it: a buffer after the one weak driver of the
# merged level's setup miss and one before each eq_ register that misses hold with the term (sp/eco_endpoints.txt,
# runs/cpr_top_sp-crosstalk.rst)
SP_ECO_ENDPOINTS := sp/eco_endpoints.txt
$(SP)/8_final.odb: $(SP)/7_route.odb $(SP_SCRIPTS)/final.tcl $(SP_SPARES) $(SP_INPUTS) sp/eco_crosstalk.tcl \
  $(SP_ECO_ENDPOINTS)
	$(call stage,$^,$(sp_env_corners) $(call pnr_command,$(SP_SCRIPTS)/final.tcl,$(SP)/logs/8_final.log) && \
	  $(sp_env_corners) FLOW_SCRIPTS=$(SP_SCRIPTS) ECO_ENDPOINTS=$(SP_ECO_ENDPOINTS) \
	  $(call pnr_command,sp/eco_crosstalk.tcl,$(SP)/logs/8_eco.log))

# the ECO's endpoints, from a crosstalk check of the database before the ECO
XTALK_RESULTS = $(SP)/checks/crosstalk-timing
sp-eco-endpoints:
	@test -n "$$(ls $(XTALK_RESULTS)/*_ff.txt 2>/dev/null)" || { echo "sp-eco-endpoints: no crosstalk check in $(XTALK_RESULTS)"; exit 1; }
	{ echo "# generated by make sp-eco-endpoints from run sp-3's crosstalk check ($(XTALK_RESULTS)): every"; \
	  echo "# endpoint under +3 ps with the term at the top, flat or merged, hold at FF and setup at SS"; \
	  cat $(foreach level,top flat merged,$(foreach mode,func shift,$(XTALK_RESULTS)/$(level)_$(mode)_ff.txt)) \
	    | awk '$$1 == "path" && $$2 == "2" && $$3 == "min" && $$4 < 3 {print "hold", $$6}' | sort -u; \
	  cat $(foreach level,top flat merged,$(foreach mode,func shift,$(XTALK_RESULTS)/$(level)_$(mode)_ss.txt)) \
	    | awk '$$1 == "path" && $$2 == "2" && $$3 == "max" && $$4 < 3 {print "setup", $$6}' | sort -u; } \
	  > $(SP_ECO_ENDPOINTS)

$(SP)/final.gds: $(SP)/8_final.odb $(TILE)/final.gds $(SP_SCRIPTS)/gds.py
	$(call stream,cpr_top,$(SP),$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TILE_LEF),$(CELL_GDS) $(TILE)/final.gds)

# views for the hand-off: LEF, and Liberty and SPEF at each corner, one corner a session
SP_LEF := $(SP)/views/cpr_top.lef
sp-views: $(SP_LEF)
$(SP_LEF): $(SP)/8_final.odb $(SP_SCRIPTS)/abstract.tcl $(SP_SCRIPTS)/view_tables.tcl flow/liberty_tables.py $(SP_INPUTS)
	$(call stage,$^ $(foreach corner,$(CORNERS),$(call TILE_LIB,$(corner))),$(foreach corner,$(CORNERS),\
	  $(call layout_env,cpr_top,$(SP),$(SP_SDC),$(SRAM_LEFS) $(TILE_LEF),$(corner_libs_$(corner)) $(SRAM_LIBS) \
	  $(call TILE_LIB,$(corner))) FLOW_SETTINGS=$(SP_SETTINGS) ABSTRACT_STAGE=8_final ABSTRACT_CORNER=$(corner) \
	  SDC_FOR_VIEWS=1 $(call pnr_command,$(SP_SCRIPTS)/abstract.tcl,$(SP)/logs/abstract_$(corner).log) &&) true)

$(SP)/views/cpr_top_%.sdc: $(SP)/8_final.odb $(TILE_LEF) $(SP_SDC) $(SP_SCRIPTS)/handoff_sdc.tcl \
  $(SP_SCRIPTS)/sdc_replay.tcl flow/check_sdc.tcl
	$(call handoff_sdc_recipe,$(sp_env_corners),$(SP))

$(SP)/views/port_timing_%.tsv: $(SP_LEF) $(SP)/views/cpr_top_func.sdc $(SP_SCRIPTS)/port_timing.tcl
	@mkdir -p $(@D)
	$(call layout_env,cpr_top,$(SP),$(SP_SDC),$(SRAM_LEFS) $(TILE_LEF),$(corner_libs_$*) $(SRAM_LIBS) \
	  $(call TILE_LIB,$*)) FLOW_SETTINGS=$(SP_SETTINGS) PORT_CORNER=$* PORT_SDC=$(SP)/views/cpr_top_func.sdc \
	  PORT_SPEF=$(SP)/views/cpr_top_$*.spef PORT_TIMING=$@.new \
	  $(call pnr_command,$(SP_SCRIPTS)/port_timing.tcl,$(SP)/logs/port_timing_$*.log)
	mv $@.new $@

SP_HANDOFF := $(SP)/handoff
$(SP_HANDOFF)/view-check.txt: $(foreach corner,$(CORNERS),$(SP)/views/port_timing_$(corner).tsv) flow/check_views.py
	@mkdir -p $(@D)
	python3 flow/check_views.py --sdc $(SP)/views/cpr_top_func.sdc --tolerance-ps $(VIEW_TOLERANCE_PS) \
	  --tolerance-pct $(VIEW_TOLERANCE_PCT) --report $@.new \
	  --corners $(foreach corner,$(CORNERS),$(corner):$(SP)/views/cpr_top_$(corner).lib:$(SP)/views/port_timing_$(corner).tsv) \
	  || grep -q "^result: FAIL" $@.new
	mv $@.new $@

$(SP)/views/cpr_top.open.lef: $(SP_LEF) $(SP)/final.gds flow/lef_open_tracks.py
	python3 flow/lef_open_tracks.py --lef $(SP_LEF) --def $(SP)/final.def --gds $(SP)/final.gds \
	  --tech-lef $(TECH_LEF) --layer M7 --out $@.new --report $(SP)/views/m7_tracks.txt
	mv $@.new $@

# equivalence of the final netlist with the patched RTL, the tiles as black boxes, in functional mode
# The copy that the proof reads has each tile's scan inputs back on the scan_in ports, as in the RTL.
sp-equiv: $(SP)/equiv/pass
$(SP)/equiv/pass: $(SP)/8_final.odb $(SP_SOURCE)/.patched eco/slip/unstitch.py $(SP_SCRIPTS)/netlist.tcl
	rm -rf $(SP)/equiv
	mkdir -p $(SP)/equiv/in
	$(sp_env) NETLIST_STAGE=8_final NETLIST_DROP_PORTS='scan_out*' NETLIST_FILE=$(SP)/equiv/stitched.v \
	  $(call pnr_command,$(SP_SCRIPTS)/netlist.tcl,$(SP)/logs/equiv_netlist.log)
	python3 eco/slip/unstitch.py --netlist $(SP)/equiv/stitched.v --out $(SP)/equiv/in/netlist.v
	$(call equiv_boxed_ref_command,cpr_top,$(SP)/equiv,scan_out,$(SP_TOP_RTL),$(SP_SOURCE)/rtl,cpr_tile,$(SRAM_LIBS))
	$(call equiv_boxed_job_command,cpr_top,$(SP)/equiv,{scan_en: 0},$(subst $(space),$(comma)$(space),$(ECO_PHYSICAL_CELLS)),$(SRAM_LIBS))
	touch $@

# release 4.0's hand-off: release 2.1's tile and the single-port top
SP_SDCS := $(foreach mode,$(HANDOFF_MODES),$(SP)/views/cpr_top_$(mode).sdc)
sp-handoff: $(TILE)/final.gds $(TILE_LEF) $(TILE_SDCS) $(SP)/final.gds $(SP)/views/cpr_top.open.lef \
  $(SP_SDCS) $(SP_HANDOFF)/view-check.txt $(SP)/equiv/pass flow/handoff_manifest.py
	rm -rf $(addprefix $(SP_HANDOFF)/,cpr_tile cpr_top scripts records doc MANIFEST.tsv)
	mkdir -p $(SP_HANDOFF)/cpr_tile $(SP_HANDOFF)/cpr_top $(SP_HANDOFF)/scripts $(SP_HANDOFF)/records \
	  $(SP_HANDOFF)/doc
	cp $(TILE)/final.gds $(SP_HANDOFF)/cpr_tile/cpr_tile.gds
	cp $(TILE)/final.v $(SP_HANDOFF)/cpr_tile/cpr_tile.v
	cp $(TILE)/reports/spares.tsv $(SP_HANDOFF)/cpr_tile/cpr_tile_spares.tsv
	cp $(TILE_LEF) $(SP_HANDOFF)/cpr_tile/cpr_tile.lef
	cp $(SP)/final.gds $(SP_HANDOFF)/cpr_top/cpr_top.gds
	cp $(SP)/final.v $(SP_HANDOFF)/cpr_top/cpr_top.v
	cp $(SP)/reports/spares.tsv $(SP_HANDOFF)/cpr_top/cpr_top_spares.tsv
	cp $(SP)/views/cpr_top.open.lef $(SP_HANDOFF)/cpr_top/cpr_top.lef
	cp $(SP)/views/m7_tracks.txt $(SP)/reports/scan_chains.txt $(SP_HANDOFF)/cpr_top/
	for mode in $(HANDOFF_MODES); do \
	  cp $(TILE)/views/cpr_tile_$$mode.sdc $(SP_HANDOFF)/cpr_tile/ && \
	  cp $(SP)/views/cpr_top_$$mode.sdc $(SP_HANDOFF)/cpr_top/ || exit 1; done
	for corner in $(CORNERS); do \
	  cp $(TILE)/views/cpr_tile_$$corner.lib $(TILE)/views/cpr_tile_$$corner.spef $(SP_HANDOFF)/cpr_tile/ && \
	  cp $(SP)/views/cpr_top_$$corner.lib $(SP)/views/cpr_top_$$corner.spef $(SP_HANDOFF)/cpr_top/ \
	  || exit 1; done
	cp flow/slice_place.py $(TILE)/slice_place.tcl $(TILE)/slice_sites.csv $(SP_HANDOFF)/scripts/
	cp runs/*.rst runs/*.csv $(SP_HANDOFF)/records/
	cp -r doc/integration.rst doc/interface.rst doc/figures $(SP_HANDOFF)/doc/
	tclsh flow/check_sdc.tcl $(SP_HANDOFF)/*/*.sdc > $(SP_HANDOFF)/sdc-check.txt \
	  || { cat $(SP_HANDOFF)/sdc-check.txt; exit 1; }
	cp $(SP_HANDOFF)/view-check.txt $(SP_HANDOFF)/cpr_top/
	python3 flow/handoff_manifest.py --folder $(SP_HANDOFF) --out $(SP_HANDOFF)/MANIFEST.tsv
	@grep -q "^result: pass" $(SP_HANDOFF)/view-check.txt || { echo "sp-handoff: the views miss the top's own timing"; exit 1; }
	@echo "sp-handoff: $(SP_HANDOFF)"

# the bump feed points of the top's sign-off configuration, from its final M9 straps
sp-sources: $(SP)/8_final.odb flow/power_sources.py
	python3 flow/power_sources.py --def $(SP)/final.def --toml signoff/cpr_top_sp.toml

# the released runs and the flag's runs on the patched RTL in four states; the simulator fails a run on the delay
# line's assertion as on a mismatch
SP_RUNS := $(notdir $(wildcard tests/cases/*)) $(ECO_SLIP_RUNS)
sp-runs: | $(SP_SOURCE)/.patched $(ECO)/cases/.generated
	SIM_SOURCE=$(SP_SOURCE) SIM_OUT=$(SP)/sim_bench tools/sim_bench.sh $(filter-out tile_%,$(SP_RUNS))

# the delay line's macro power from their Liberty views, release 2.1 against release 4.0, on the workload's activity
# in each release's RTL
SP_POWER := $(SP)/sram-power
sp_power_files = $(1)/rtl/cpr_pkg.sv $(1)/rtl/cpr_constants_pkg.sv \
  $(filter-out %/cpr_pkg.sv %/cpr_constants_pkg.sv,$(sort $(wildcard $(1)/rtl/*.sv))) $(sort $(wildcard tb/macros/*.sv)) \
  $(ECO_SOURCE)/tb/cpr_tb.sv
sp-sram-power: $(SP_SOURCE)/.patched $(ECO_SOURCE)/.patched flow/sram_power.py | $(ECO)/cases/.generated
	rm -rf $(SP_POWER) && mkdir -p $(SP_POWER) $(SP_REPORTS)
	printf '%s\n' $(call sp_power_files,$(ECO_SOURCE)) > $(SP_POWER)/release-2.1.f
	printf '%s\n' $(call sp_power_files,$(SP_SOURCE)) > $(SP_POWER)/release-4.0.f
	$(foreach release,2.1 4.0,$(call activity_sim_command,$(SP_POWER)/release-$(release).f,cpr_tb,\
	  $(SP_POWER)/release-$(release).saif,cpr_tb.dut,$(SP_POWER)/release-$(release).log,+test=workload +period_ns=0.941) \
	  && tail -n 1 $(SP_POWER)/release-$(release).log | grep -qx "BENCH PASS" &&) true
	python3 flow/sram_power.py --before $(SP_POWER)/release-2.1.saif --after $(SP_POWER)/release-4.0.saif \
	  --lib $(LIB_DIR)/fakeregfile_64x64.lib --lib $(LIB_DIR)/fakeram7_128x64.lib --work $(SP_POWER)/power \
	  > $(SP_REPORTS)/sram-power.txt

# sign-off of release 2.1's tile, and of the single-port top with the patched bench and the ECO's cases
signoff-sp-tile: $(TILE)/final.gds $(TILE_LEF)
	signoff run signoff/cpr_tile_narrow.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(NARROW_TILE_SIGNOFF)
signoff-sp: $(SP)/final.gds $(SP)/synth.v $(ECO)/cases/.generated $(SP_SOURCE)/.patched $(TILE)/final.gds $(TILE_LEF)
	signoff run signoff/cpr_top_sp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SP_SIGNOFF)

# the release bars at both levels, each into a folder of its own
signoff-sp-release: sp
	@status=0; \
	signoff run signoff/cpr_tile_narrow.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/release-sp-tile || status=1; \
	signoff run signoff/cpr_top_sp.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/release-sp || status=1; \
	exit $$status

# the LEF's pins against release 2.1's, which release 4.0 does not keep: the report lists every pin that moved
sp-pin-changes: $(SP)/views/cpr_top.open.lef flow/compare_views.py flow/reference/cpr_top-2.1-pins.tsv
	@mkdir -p $(SP_REPORTS)
	-python3 flow/compare_views.py pins --lef $(SP)/views/cpr_top.open.lef --reference flow/reference/cpr_top-2.1-pins.tsv \
	  --report $(SP_REPORTS)/pins-against-2.1.txt > /dev/null
	grep -q "^result:" $(SP_REPORTS)/pins-against-2.1.txt

# the floorplan check of the top, from the patched copy that knows the SRAM pairs
sp-check-floorplan: $(SP)/4_place.odb $(SP_FLOW)/.patched
	python3 $(SP_FLOW)/check_floorplan.py --level cpr_top --def $(SP)/4_place.def --lef $(TECH_LEF) $(CELL_LEFS) \
	  $(SRAM_LEFS) $(TILE_LEF) --settings $(SP_SETTINGS) --tile-def $(TILE)/4_place.def

sp-check-floorplan-stage-top: $(SP_FLOW)/.patched
	@mkdir -p $(CHECK_LOGS) $(REPORTS)
	python3 $(SP_FLOW)/check_floorplan.py --level cpr_top --def $(call stage_def,$(CHECK_TOP),$(TOP_STAGE)) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TILE_LEF) --settings $(TOP_SETTINGS) \
	  --stage $(call window_stage,$(TOP_STAGE)) --tile-def $(call stage_def,$(TILE),$(TILE_STAGE)) \
	  > $(CHECK_LOGS)/floorplan_cpr_top.txt 2>&1; status=$$?; \
	{ echo "Generated by $(SP_FLOW)/check_floorplan.py from $(call stage_def,$(CHECK_TOP),$(TOP_STAGE))"; \
	  cat $(CHECK_LOGS)/floorplan_cpr_top.txt; } > $(call FLOORPLAN_REPORT,cpr_top,$(TOP_STAGE)); \
	cat $(call FLOORPLAN_REPORT,cpr_top,$(TOP_STAGE)); exit $$status

# own checks on the release's databases, with the patched bench and RTL, into the build folder: the drop again with
# the odd bump column on the other rail, crosstalk timing at each level, and the flag's runs on its gates;
# sp-records copies the reports into runs/sp
SP_CHECK_SETTINGS = CHECK_TOP=$(SP) CHECKS=$(SP)/checks REPORTS=$(SP_REPORTS) \
  CHECK_TILE_SIGNOFF=$(NARROW_TILE_SIGNOFF) CHECK_BENCH=$(ECO_SOURCE)/tb/cpr_tb.sv CHECK_RTL=$(SP_SOURCE)/rtl \
  CHECK_CONFIG=signoff/cpr_top_sp.toml CHECK_SIGNOFF=$(SP_SIGNOFF) TOP_SETTINGS=$(SP_SETTINGS) \
  TOP_SDC=$(SP_SDC) TOP_LIMITS=signoff/cpr_top_sp.limits.toml CHECK_STAGE=8_final
# the own checks' list with the top's floorplan check from the patched copy, on the final databases
SP_OWN_CHECKS = check-scan-tile:$(SP_REPORTS)/check-scan-cpr_tile.txt check-scan-top:$(SP_REPORTS)/check-scan-cpr_top.txt \
  check-timing:$(SP_REPORTS)/check-timing.txt check-unwrap:$(SP_REPORTS)/check-unwrap.txt \
  check-latency:$(SP_REPORTS)/check-latency.txt check-xprop:$(SP_REPORTS)/check-xprop.txt \
  check-floorplan-stage-tile:$(SP_REPORTS)/check-floorplan-cpr_tile-8_final.txt \
  sp-check-floorplan-stage-top:$(SP_REPORTS)/check-floorplan-cpr_top-8_final.txt \
  slice-check-stage:$(SP_REPORTS)/slice-retention-8_final.txt check-sources:$(SP_REPORTS)/check-sources.txt \
  check-ir-spread:$(SP_REPORTS)/check-ir-spread.txt
sp-own-checks: $(SP)/8_final.odb $(SP_SDCS) $(ECO)/cases/.generated
	@status=0; \
	$(MAKE) own-checks $(SP_CHECK_SETTINGS) OWN_CHECKS='$(SP_OWN_CHECKS)' || status=1; \
	rm -f $(SP_REPORTS)/check-ir-spread-swapped.txt; \
	$(MAKE) check-ir-spread $(SP_CHECK_SETTINGS) IR_FIRST_COLUMN=VSS \
	  IR_REPORT=check-ir-spread-swapped.txt || status=1; \
	[ -f $(SP_REPORTS)/check-ir-spread-swapped.txt ] || printf '%s\n' "Generated by flow/sp.mk (sp-own-checks)" "" \
	  "check-ir-spread with the rails swapped could not run" "result: FAIL" > $(SP_REPORTS)/check-ir-spread-swapped.txt; \
	rm -f $(SP_REPORTS)/check-crosstalk.txt; \
	$(MAKE) check-crosstalk $(SP_CHECK_SETTINGS) CHECK_STAGE=8_final || status=1; \
	[ -f $(SP_REPORTS)/check-crosstalk.txt ] || printf '%s\n' "Generated by flow/sp.mk (sp-own-checks)" "" \
	  "check-crosstalk could not run" "result: FAIL" > $(SP_REPORTS)/check-crosstalk.txt; \
	rm -f $(SP_REPORTS)/check-slip-gates.txt; \
	$(MAKE) eco-slip-gates $(SP_CHECK_SETTINGS) || status=1; \
	[ -f $(SP_REPORTS)/check-slip-gates.txt ] || printf '%s\n' "Generated by flow/sp.mk (sp-own-checks)" "" \
	  "eco-slip-gates could not run" "result: FAIL" > $(SP_REPORTS)/check-slip-gates.txt; \
	exit $$status

# the committed records of the own checks, renewed from the last sp-own-checks
sp-records:
	@test -n "$$(ls $(SP_REPORTS)/*.txt 2>/dev/null)" || { echo "sp-records: run make sp-own-checks first"; exit 1; }
	mkdir -p runs/sp
	cp $(SP_REPORTS)/*.txt runs/sp/

# the release placed and routed, as the flow draws it
sp-pictures: runs/cpr_top_sp-place.png runs/cpr_top_sp-route.png
runs/cpr_top_sp-place.png: $(SP)/4_place.odb $(SCRIPTS)/picture.tcl
	PICTURE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TILE_LEF)' PICTURE_DEF=$(SP)/4_place.def \
	  PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=1600 $(call view_command,$(SCRIPTS)/picture.tcl,$(SP)/logs/picture.log)
runs/cpr_top_sp-route.png: $(SP)/8_final.odb $(SCRIPTS)/picture.tcl
	PICTURE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TILE_LEF)' PICTURE_DEF=$(SP)/final.def \
	  PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=1200 $(call view_command,$(SCRIPTS)/picture.tcl,$(SP)/logs/route_picture.log)

endif
