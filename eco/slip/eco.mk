# ECO slip: the pilot-slip flag in STATUS bit 2, by metal only on release 1.2's routed top
# The frozen sources stay as they are. Their patched copies, the resynthesized RTL, the cases, the ECO's layout and
# its hand-off views are built in their own folder.

ECO := build/eco/slip
ECO_PYTHON ?= python3
ECO_SOURCE := $(ECO)/source
ECO_PATCHES := $(sort $(wildcard eco/slip/*.patch))
ECO_COPIED := $(RTL_FILES) $(wildcard model/*.py) tests/gen_cases.py $(wildcard tb/*.sv tb/macros/*.sv)
ECO_TOP_RTL = $(addprefix $(ECO_SOURCE)/,$(PACKAGES)) $(ECO_SOURCE)/rtl/cpr_top.sv $(ECO_SOURCE)/rtl/cpr_tile.sv

.PHONY: eco eco-source eco-synth eco-cases eco-route eco-equiv eco-views eco-handoff eco-own-checks eco-slip-runs \
  eco-slip-gates eco-picture eco-records

eco: eco-handoff eco-cases eco-synth
eco-source: $(ECO_SOURCE)/.patched
eco-synth: $(ECO)/synth.v
eco-cases: $(ECO)/cases/.generated
eco-route: $(ECO)/8_final.odb

# patched copies of the RTL, model, case generator and testbench
$(ECO_SOURCE)/.patched: $(ECO_COPIED) $(ECO_PATCHES)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@

# the resynthesized patched RTL, which equivalence compares the ECO's netlist with
$(ECO)/synth.v: $(ECO_SOURCE)/.patched $(TOP_SDC) $(SYNTH_SCRIPT) flow/kit.mk tools/tools.mk
	@mkdir -p $(ECO)/logs
	$(call stage,$(ECO_TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) flow/kit.mk tools/tools.mk,\
	  $(call synth_command,cpr_top,$(ECO),$(ECO_TOP_RTL),cpr_tile,$(TOP_SDC),$(SRAM_LIBS),$(ECO_SOURCE)/rtl))

# the testbench cases of the patched model and generator
$(ECO)/cases/.generated: $(ECO_SOURCE)/.patched
	rm -rf $(ECO)/cases
	mkdir -p $(ECO)/cases $(ECO)/logs
	$(ECO_PYTHON) $(ECO_SOURCE)/tests/gen_cases.py --output $(abspath $(ECO)/cases) > $(ECO)/logs/cases.log 2>&1 \
	  || { tail $(ECO)/logs/cases.log; exit 1; }
	touch $@

# layout sessions of the ECO: the top's libraries and views at the slow and fast corners
eco_env = $(call layout_env,cpr_top,$(ECO),$(TOP_SDC),$(SRAM_LEFS) $(TILE_LEF),$(SS_LIBS) $(SRAM_LIBS) \
  $(call TILE_LIB,ss)) FLOW_FAST_LIBS='$(FF_LIBS) $(SRAM_LIBS) $(call TILE_LIB,ff)' FLOW_SCRIPTS=$(SCRIPTS)

# the slack of the unwrap loop's nets, and the connections found by query in the routed top's netlist and spare list
$(ECO)/slack.tsv: $(TOP)/8_final.odb eco/slip/slack.tcl $(COMMON) $(TOP_SETTINGS) $(TOP_SDC)
	@mkdir -p $(ECO)/logs $(ECO)/reports
	$(eco_env) ECO_START=$(TOP)/8_final.odb ECO_SPEF=$(TOP)/final.spef ECO_SLACK=$@.new \
	  $(call pnr_command,eco/slip/slack.tcl,$(ECO)/logs/slack.log)
	mv $@.new $@

$(ECO)/plan.tsv: $(TOP)/8_final.odb $(ECO)/slack.tsv eco/slip/plan.py eco/slip/netlist_query.py
	python3 eco/slip/plan.py --netlist $(TOP)/final.v --def $(TOP)/final.def --spares $(TOP)/reports/spares.tsv \
	  --liberty $(SS_LIBS) --slack $(ECO)/slack.tsv --chains $(TOP)/reports/scan_chains.txt \
	  --chains-out $(ECO)/reports/scan_chains.txt --plan $@.new --report $(ECO)/reports/plan.txt
	mv $@.new $@

# the ECO on the routed top, written as this folder's 8_final
$(ECO)/8_final.odb: $(TOP)/8_final.odb $(ECO)/plan.tsv eco/slip/eco.tcl $(SPARES) $(COMMON) $(TOP_SETTINGS) $(TOP_SDC)
	@mkdir -p $(ECO)/logs $(ECO)/reports
	$(call stage,$^,$(eco_env) ECO_START=$(TOP)/8_final.odb ECO_PLAN=$(ECO)/plan.tsv \
	  $(call pnr_command,eco/slip/eco.tcl,$(ECO)/logs/8_final.log))

$(ECO)/final.gds: $(ECO)/8_final.odb $(TILE)/final.gds $(SCRIPTS)/gds.py
	$(call stream,cpr_top,$(ECO),$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TILE_LEF),$(CELL_GDS) $(TILE)/final.gds)

# equivalence of the ECO's netlist with the patched RTL, the tiles as black boxes, in functional mode
# The copy that the proof reads has each tile's scan inputs back on the scan_in ports, as in the RTL.
ECO_PHYSICAL_CELLS := TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL \
  FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL
eco-equiv: $(ECO)/equiv/pass
$(ECO)/equiv/pass: $(ECO)/8_final.odb $(ECO_SOURCE)/.patched eco/slip/unstitch.py $(SCRIPTS)/netlist.tcl
	rm -rf $(ECO)/equiv
	mkdir -p $(ECO)/equiv/in
	$(eco_env) NETLIST_STAGE=8_final NETLIST_DROP_PORTS='scan_out*' NETLIST_FILE=$(ECO)/equiv/stitched.v \
	  $(call pnr_command,$(SCRIPTS)/netlist.tcl,$(ECO)/logs/equiv_netlist.log)
	python3 eco/slip/unstitch.py --netlist $(ECO)/equiv/stitched.v --out $(ECO)/equiv/in/netlist.v
	$(call equiv_boxed_ref_command,cpr_top,$(ECO)/equiv,scan_out,$(ECO_TOP_RTL),$(ECO_SOURCE)/rtl,cpr_tile,$(SRAM_LIBS))
	$(call equiv_boxed_job_command,cpr_top,$(ECO)/equiv,{scan_en: 0},$(subst $(space),$(comma)$(space),$(ECO_PHYSICAL_CELLS)),$(SRAM_LIBS))
	touch $@

# hand-off views of the ECO's top: LEF, and Liberty and SPEF at each corner, one corner a session
ECO_LEF := $(ECO)/views/cpr_top.lef
eco-views: $(ECO_LEF)
$(ECO_LEF): $(ECO)/8_final.odb $(SCRIPTS)/abstract.tcl $(VIEW_TABLES) $(COMMON) $(TOP_SDC)
	$(call stage,$^ $(foreach corner,$(CORNERS),$(call TILE_LIB,$(corner))),$(foreach corner,$(CORNERS),\
	  $(call layout_env,cpr_top,$(ECO),$(TOP_SDC),$(SRAM_LEFS) $(TILE_LEF),$(corner_libs_$(corner)) $(SRAM_LIBS) \
	  $(call TILE_LIB,$(corner))) ABSTRACT_STAGE=8_final ABSTRACT_CORNER=$(corner) SDC_FOR_VIEWS=1 \
	  $(call pnr_command,$(SCRIPTS)/abstract.tcl,$(ECO)/logs/abstract_$(corner).log) &&) true)

$(ECO)/views/cpr_top_%.sdc: $(ECO)/8_final.odb $(TILE_LEF) $(TOP_SDC) $(SCRIPTS)/handoff_sdc.tcl \
  $(SCRIPTS)/sdc_replay.tcl flow/check_sdc.tcl
	$(call handoff_sdc_recipe,$(eco_env),$(ECO))

$(ECO)/views/port_timing_%.tsv: $(ECO_LEF) $(ECO)/views/cpr_top_func.sdc $(SCRIPTS)/port_timing.tcl
	@mkdir -p $(@D)
	$(call layout_env,cpr_top,$(ECO),$(TOP_SDC),$(SRAM_LEFS) $(TILE_LEF),$(corner_libs_$*) $(SRAM_LIBS) $(call TILE_LIB,$*)) \
	  PORT_CORNER=$* PORT_SDC=$(ECO)/views/cpr_top_func.sdc PORT_SPEF=$(ECO)/views/cpr_top_$*.spef PORT_TIMING=$@.new \
	  $(call pnr_command,$(SCRIPTS)/port_timing.tcl,$(ECO)/logs/port_timing_$*.log)
	mv $@.new $@

ECO_HANDOFF := $(ECO)/handoff
$(ECO_HANDOFF)/view-check.txt: $(foreach corner,$(CORNERS),$(ECO)/views/port_timing_$(corner).tsv) flow/check_views.py
	@mkdir -p $(@D)
	python3 flow/check_views.py --sdc $(ECO)/views/cpr_top_func.sdc --tolerance-ps $(VIEW_TOLERANCE_PS) \
	  --tolerance-pct $(VIEW_TOLERANCE_PCT) --report $@.new \
	  --corners $(foreach corner,$(CORNERS),$(corner):$(ECO)/views/cpr_top_$(corner).lib:$(ECO)/views/port_timing_$(corner).tsv) \
	  || grep -q "^result: FAIL" $@.new
	mv $@.new $@

$(ECO)/views/cpr_top.open.lef: $(ECO_LEF) $(ECO)/final.gds flow/lef_open_tracks.py
	python3 flow/lef_open_tracks.py --lef $(ECO_LEF) --def $(ECO)/final.def --gds $(ECO)/final.gds --tech-lef $(TECH_LEF) \
	  --layer M7 --out $@.new --report $(ECO)/views/m7_tracks.txt
	mv $@.new $@

# release 1.3's hand-off: release 1.2's tile, and the ECO's top with the spare list less the spares used
ECO_SDCS := $(foreach mode,$(HANDOFF_MODES),$(ECO)/views/cpr_top_$(mode).sdc)
TILE_SDCS := $(foreach mode,$(HANDOFF_MODES),$(TILE)/views/cpr_tile_$(mode).sdc)
eco-handoff: $(TILE)/final.gds $(TILE_LEF) $(TILE_SDCS) $(ECO)/final.gds $(ECO)/views/cpr_top.open.lef $(ECO_SDCS) \
  $(ECO_HANDOFF)/view-check.txt $(ECO)/equiv/pass flow/handoff_manifest.py
	rm -rf $(addprefix $(ECO_HANDOFF)/,cpr_tile cpr_top scripts records doc MANIFEST.tsv)
	mkdir -p $(ECO_HANDOFF)/cpr_tile $(ECO_HANDOFF)/cpr_top $(ECO_HANDOFF)/scripts $(ECO_HANDOFF)/records $(ECO_HANDOFF)/doc
	cp $(TILE)/final.gds $(ECO_HANDOFF)/cpr_tile/cpr_tile.gds
	cp $(TILE)/final.v $(ECO_HANDOFF)/cpr_tile/cpr_tile.v
	cp $(TILE)/reports/spares.tsv $(ECO_HANDOFF)/cpr_tile/cpr_tile_spares.tsv
	cp $(TILE_LEF) $(ECO_HANDOFF)/cpr_tile/cpr_tile.lef
	cp $(ECO)/final.gds $(ECO_HANDOFF)/cpr_top/cpr_top.gds
	cp $(ECO)/final.v $(ECO_HANDOFF)/cpr_top/cpr_top.v
	cp $(ECO)/reports/spares.tsv $(ECO_HANDOFF)/cpr_top/cpr_top_spares.tsv
	cp $(ECO)/views/cpr_top.open.lef $(ECO_HANDOFF)/cpr_top/cpr_top.lef
	cp $(ECO)/views/m7_tracks.txt $(ECO)/reports/scan_chains.txt $(ECO_HANDOFF)/cpr_top/
	for mode in $(HANDOFF_MODES); do \
	  cp $(TILE)/views/cpr_tile_$$mode.sdc $(ECO_HANDOFF)/cpr_tile/ && cp $(ECO)/views/cpr_top_$$mode.sdc $(ECO_HANDOFF)/cpr_top/ \
	  || exit 1; done
	for corner in $(CORNERS); do \
	  cp $(TILE)/views/cpr_tile_$$corner.lib $(TILE)/views/cpr_tile_$$corner.spef $(ECO_HANDOFF)/cpr_tile/ && \
	  cp $(ECO)/views/cpr_top_$$corner.lib $(ECO)/views/cpr_top_$$corner.spef $(ECO_HANDOFF)/cpr_top/ || exit 1; done
	cp flow/slice_place.py $(TILE)/slice_place.tcl $(TILE)/slice_sites.csv $(ECO_HANDOFF)/scripts/
	cp runs/*.rst runs/*.csv $(ECO_HANDOFF)/records/
	cp -r doc/integration.rst doc/interface.rst doc/figures $(ECO_HANDOFF)/doc/
	tclsh flow/check_sdc.tcl $(ECO_HANDOFF)/*/*.sdc > $(ECO_HANDOFF)/sdc-check.txt || { cat $(ECO_HANDOFF)/sdc-check.txt; exit 1; }
	cp $(ECO_HANDOFF)/view-check.txt $(ECO_HANDOFF)/cpr_top/
	python3 flow/handoff_manifest.py --folder $(ECO_HANDOFF) --out $(ECO_HANDOFF)/MANIFEST.tsv
	@grep -q "^result: pass" $(ECO_HANDOFF)/view-check.txt || { echo "eco-handoff: the views miss the top's own timing"; exit 1; }
	@echo "eco-handoff: $(ECO_HANDOFF)"

# own checks on the ECO's databases, with its patched bench and RTL, into the build folder, and the flag's runs on its
# gates; eco-records copies the reports into runs/slip
ECO_REPORTS := $(ECO)/checks/reports
ECO_CHECK_SETTINGS = CHECK_TOP=$(ECO) CHECKS=$(ECO)/checks REPORTS=$(ECO_REPORTS) CHECK_BENCH=$(ECO_SOURCE)/tb/cpr_tb.sv \
  CHECK_RTL=$(ECO_SOURCE)/rtl CHECK_CONFIG=signoff/cpr_top_slip.toml CHECK_SIGNOFF=build/signoff/cpr_top_slip
eco-own-checks: $(ECO)/8_final.odb $(ECO_SDCS) $(ECO)/cases/.generated
	@status=0; \
	$(MAKE) own-checks $(ECO_CHECK_SETTINGS) || status=1; \
	rm -f $(ECO_REPORTS)/check-slip-gates.txt; \
	$(MAKE) eco-slip-gates $(ECO_CHECK_SETTINGS) || status=1; \
	[ -f $(ECO_REPORTS)/check-slip-gates.txt ] || printf '%s\n' "Generated by eco/slip/eco.mk (eco-own-checks)" "" \
	  "eco-slip-gates could not run" "result: FAIL" > $(ECO_REPORTS)/check-slip-gates.txt; \
	exit $$status

# the committed records of the own checks, renewed from the last eco-own-checks
eco-records:
	@test -n "$$(ls $(ECO_REPORTS)/*.txt 2>/dev/null)" || { echo "eco-records: run make eco-own-checks first"; exit 1; }
	mkdir -p runs/slip
	cp $(ECO_REPORTS)/*.txt runs/slip/

# the flag's directed runs on the patched RTL, in the simulator
ECO_SLIP_RUNS := slip_jump slip_agree slip_disabled slip_clear slip_read_edge slip_clear_edge slip_set_clear \
  slip_reset slip_control
eco-slip-runs: | $(ECO_SOURCE)/.patched $(ECO)/cases/.generated
	SIM_SOURCE=$(ECO_SOURCE) SIM_OUT=$(ECO)/sim_bench tools/sim_bench.sh $(ECO_SLIP_RUNS)

# the same runs on the ECO's gate netlists, tiles included, in four states
eco-slip-gates: $(TOP_GATES) $(ECO_SOURCE)/tb/cpr_tb.sv flow/check_bench.py | $(ECO)/cases/.generated
	rm -rf $(CHECKS)/slip_gates && mkdir -p $(CHECKS)/slip_gates $(REPORTS)
	printf '%s\n' $(TOP_GATES) $(ECO_SOURCE)/tb/cpr_tb.sv > $(CHECKS)/slip_gates/files.f
	$(foreach run,$(ECO_SLIP_RUNS),$(call gate_sim_command,$(CHECKS)/slip_gates/files.f,cpr_tb,\
	  $(CHECKS)/slip_gates/$(run).log,+test=$(run) +period_ns=$(GATE_PERIOD_NS)) || true;)
	python3 flow/check_bench.py --log $(foreach run,$(ECO_SLIP_RUNS),$(CHECKS)/slip_gates/$(run).log) \
	  --title "The pilot-slip runs on the gate netlists ($(TILE_NETLIST), $(TOP_NETLIST))" \
	  --report $(REPORTS)/check-slip-gates.txt

# the ECO's routed top, as the flow draws each level
eco-picture: runs/cpr_top_slip-route.png
runs/cpr_top_slip-route.png: $(ECO)/8_final.odb $(SCRIPTS)/picture.tcl
	PICTURE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TILE_LEF)' PICTURE_DEF=$(ECO)/final.def PICTURE_PNG=$(abspath $@) \
	  PICTURE_WIDTH=1200 $(call view_command,$(SCRIPTS)/picture.tcl,$(ECO)/logs/route_picture.log)
