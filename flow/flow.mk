# FLOW THROUGH GLOBAL PLACEMENT
BUILD ?= build/flow
TRUNK_STAGE ?= 6_final
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
PYTHON ?= python3
OPENROAD ?= openroad

# Release 2.0 builds as the variant lp in a folder of its own (flow/lp.mk); the defaults are release 1.0's.
FLOW_VARIANT ?= base
FLOW_CONFIG ?= flow/config.mk
FLOW_DESIGN = asap7/gwadar_swdp/$(FLOW_VARIANT)
FLOW_RESULTS = $(BUILD)/results/$(FLOW_DESIGN)
FLOW_REPORTS = $(BUILD)/reports/$(FLOW_DESIGN)
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
RTL = $(sort $(wildcard rtl/*.sv))

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 is barred
# because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) FLOW_VARIANT=$(FLOW_VARIANT) \
	WORK_HOME=$(BUILD) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(DONT_USE)"
FLOW_TCL = env BUILD=$(BUILD) FLOW_VARIANT=$(FLOW_VARIANT) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS)

.PHONY: gated-share gated-share-bad pictures pictures-final synth floorplan global-place place flow-report check-flow \
	check-flow-bad check-floorplan check-floorplan-bad early ci-flow ci-checks ci-netlist clean-flow

GLOBAL_PLACE_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
global-place: $(GLOBAL_PLACE_ODB)
place: $(FLOW_RESULTS)/3_place.odb $(BUILD)/reports/place_timing.txt

# STAGE SETTINGS
# Each stage reruns when its own part of config.mk changes, and only then.
FLOW_SECTIONS_synth = /^export PLATFORM/{s=1} /^\# FLOORPLAN/{s=0}
FLOW_SECTIONS_floorplan = /^\# FLOORPLAN/{s=1} /^\# PLACEMENT/{s=0}
FLOW_SECTIONS_place = /^\# PLACEMENT/{s=1} /^\# ROUTING/{s=0}
FLOW_SECTIONS_route = /^\# ROUTING/{s=1}
$(BUILD)/settings/%.mk: $(FLOW_CONFIG)
	@mkdir -p $(@D)
	@awk '$(FLOW_SECTIONS_$*) s' $(FLOW_CONFIG) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
$(FLOW_RESULTS)/1_synth.odb: $(RTL) constraints/func.sdc constraints/flow.sdc $(BUILD)/settings/synth.mk $(SYNTH_INPUTS)
	@mkdir -p $(BUILD)
	$(ORFS) clean_synth
	$(ORFS) synth > $(BUILD)/synth.log 2>&1 || { tail -40 $(BUILD)/synth.log; exit 1; }

# FLOORPLAN
# ORFS's own stage targets would resynthesize behind the outline whenever the RTL is newer than the
# netlist. Its do- targets run the steps as they stand, and the rules here track the inputs.
# Release 2.0 takes release 1.0's outline, from release 1.0's synthesis statistics.
FLOORPLAN_STAT ?= $(FLOW_REPORTS)/synth_stat.txt
$(BUILD)/floorplan/outline.mk: $(FLOW_RESULTS)/1_synth.odb flow/floorplan.py $(FLOORPLAN_INPUTS)
	$(PYTHON) flow/floorplan.py --stat $(FLOORPLAN_STAT) --out $(BUILD)/floorplan \
		--lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
		$(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef

$(FLOW_RESULTS)/2_floorplan.odb: $(BUILD)/floorplan/outline.mk flow/floorplan.tcl flow/macro_place.tcl \
		flow/scan_swap.tcl flow/pdn.tcl constraints/crossings.sdc $(BUILD)/settings/floorplan.mk
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan > $(BUILD)/floorplan.log 2>&1 || { tail -40 $(BUILD)/floorplan.log; exit 1; }

# PLACEMENT
# Global placement ends with the scan chains stitched, and CI stops there. Resizing and detailed
# placement then start from its database.
$(GLOBAL_PLACE_ODB): $(FLOW_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl $(BUILD)/settings/place.mk
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp > $(BUILD)/global_place.log 2>&1 \
		|| { tail -40 $(BUILD)/global_place.log; exit 1; }

$(FLOW_RESULTS)/3_place.odb: $(GLOBAL_PLACE_ODB) flow/detail_place.tcl $(BUILD)/settings/place.mk
	rm -f $(FLOW_RESULTS)/3_4_place_resized.odb $(FLOW_RESULTS)/3_5_place_dp.odb $(FLOW_RESULTS)/3_place.*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc > $(BUILD)/place.log 2>&1 \
		|| { tail -40 $(BUILD)/place.log; exit 1; }

$(BUILD)/reports/place_timing.txt: $(FLOW_RESULTS)/3_place.odb flow/report_place.tcl constraints/func.sdc \
		constraints/crossings.sdc
	@mkdir -p $(@D)
	$(FLOW_TCL) flow/report_place.tcl > $(BUILD)/reports/place_timing.log 2>&1 || { tail -40 $(BUILD)/reports/place_timing.log; exit 1; }
	@grep "^wns \|^tns " $@

flow-report: $(BUILD)/reports/place_timing.txt

# CHECKS
# CI holds the global placement database to these checks. CHECK_STAGE=3_place gives them the legal
# database, where check_placement and the cells in the keep-out are judged as well.
CHECK_STAGE ?= 3_3_place_gp
CHECK_ODB = $(FLOW_RESULTS)/$(CHECK_STAGE).odb
CHECK_TCL = env CHECK_ODB=$(CHECK_ODB) CHECK_LEGALIZED=$(if $(filter 3_3_place_gp,$(CHECK_STAGE)),0,1) $(FLOW_TCL)

check-flow: $(CHECK_ODB)
	$(CHECK_TCL) flow/check_flow.tcl > $(BUILD)/check_flow.log 2>&1 || { grep -v '^\[INFO\|STA-1212\|^$$' $(BUILD)/check_flow.log | tail -40; exit 1; }
	@grep "^PASS\|^FAIL\|left out" $(BUILD)/check_flow.log

# The check must fail on a copy with overlapping SRAMs, a renamed synchronizer, an unclocked flop
# and no ground rule, on each of them.
check-flow-bad: $(CHECK_ODB) tests/cases/flow_broken.tcl
	@if env FLOW_CASE=tests/cases/flow_broken.tcl $(CHECK_TCL) flow/check_flow.tcl \
		> $(BUILD)/check_flow_bad.log 2>&1; then \
		echo "check_flow passed a broken design"; exit 1; fi
	@grep "^FAIL" $(BUILD)/check_flow_bad.log
	@grep -q "^FAIL constraint query .*u_write_sync.stage1_q" $(BUILD)/check_flow_bad.log
	@grep -q "^FAIL check_setup: .* unclocked" $(BUILD)/check_flow_bad.log
	@grep -q "^FAIL macro g_port.*u_sram_hi overlaps" $(BUILD)/check_flow_bad.log
	@grep -q "^FAIL supply pin .*/VSS is not on a GROUND net" $(BUILD)/check_flow_bad.log
	@echo "PASS check_flow fails on each broken part, as it must"

check-floorplan: $(CHECK_ODB)
	$(CHECK_TCL) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1 || { grep "^FAIL\|ERROR\|Error" $(BUILD)/check_floorplan.log; exit 1; }
	@grep "^PASS\|^FAIL\|^INFO" $(BUILD)/check_floorplan.log

# The check must fail on a copy of the placed design with one SRAM turned, one pin moved and the
# keep-out centred on the core.
check-floorplan-bad: $(CHECK_ODB)
	@if env FLOORPLAN_CASE=tests/cases/floorplan_turned_sram.tcl $(CHECK_TCL) scripts/check_floorplan.tcl \
		> $(BUILD)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed a perturbed design"; exit 1; fi
	@grep "^FAIL" $(BUILD)/check_floorplan_bad.log
	@grep -q "^FAIL orientation" $(BUILD)/check_floorplan_bad.log
	@grep -q "^FAIL pin side" $(BUILD)/check_floorplan_bad.log
	@grep -q "^FAIL keepout: hard placement blockage" $(BUILD)/check_floorplan_bad.log
	@grep -q "^FAIL keepout: routing blockage" $(BUILD)/check_floorplan_bad.log
	@echo "PASS check_floorplan fails on a turned SRAM, a moved pin and a keep-out centred on the core, as it must"

EARLY_CONFIG ?= signoff/gwadar_swdp.toml
early: $(CHECK_ODB)
	signoff run $(EARLY_CONFIG) -j $(FLOW_THREADS) --out $(BUILD)/early --early $(CHECK_ODB) > $(BUILD)/early.log 2>&1 || { tail -40 $(BUILD)/early.log; exit 1; }
	@tail -3 $(BUILD)/early.log

# CI's checks share nothing but the database, so they run side by side.
CI_CHECKS = early check-floorplan check-floorplan-bad ci-netlist check-flow check-flow-bad gated-share gated-share-bad
CI_CHECK_JOBS ?= $(FLOW_THREADS)

ci-flow: $(GLOBAL_PLACE_ODB)
	@$(MAKE) --no-print-directory -j $(CI_CHECK_JOBS) --output-sync=target ci-checks CHECK_STAGE=3_3_place_gp GATED_STAGE=3_3_place_gp

ci-checks: $(CI_CHECKS)

# The four-state reset run on the netlist of the global placement, with its failing case first
ci-netlist: $(GLOBAL_PLACE_ODB)
	$(MAKE) --no-print-directory reset-xsim-bad reset-xsim NETLIST_ODB=$(GLOBAL_PLACE_ODB) NETLIST_THREADS=$(FLOW_THREADS)

clean-flow:
	rm -rf $(BUILD)

# PICTURES
# The GUI draws offscreen. gui::show runs the script inside it and returns.
pictures: $(FLOW_RESULTS)/3_place.odb flow/picture.tcl
	@mkdir -p $(BUILD)/pictures
	echo 'gui::show "source flow/picture.tcl" false' > $(BUILD)/pictures/run.tcl
	env PICTURE_ODB=$(FLOW_RESULTS)/3_place.odb PICTURE_DIR=$(BUILD)/pictures QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit $(BUILD)/pictures/run.tcl > $(BUILD)/pictures/run.log 2>&1
	test -s $(BUILD)/pictures/placement.png -a -s $(BUILD)/pictures/density.png

pictures-final: $(FLOW_RESULTS)/6_final.odb flow/picture_final.tcl
	@mkdir -p $(BUILD)/pictures
	echo 'gui::show "source flow/picture_final.tcl" false' > $(BUILD)/pictures/final.tcl
	env PICTURE_ODB=$(FLOW_RESULTS)/6_final.odb PICTURE_DIR=$(BUILD)/pictures QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit $(BUILD)/pictures/final.tcl > $(BUILD)/pictures/final.log 2>&1
	test -s $(BUILD)/pictures/layout.png -a -s $(BUILD)/pictures/clock_tree.png

# GATED SHARE
GATED_STAGE ?= 3_3_place_gp
gated-share: $(FLOW_RESULTS)/$(GATED_STAGE).odb scripts/gated_share.tcl
	env GATED_ODB=$< $(FLOW_TCL) scripts/gated_share.tcl > $(BUILD)/gated_share.log 2>&1 || { grep "^FAIL\|rror" $(BUILD)/gated_share.log; exit 1; }
	@grep "^clk_core\|^gated_share_pct\|^PASS" $(BUILD)/gated_share.log

# The share must fail with two regions moved onto the ungated clock.
gated-share-bad: $(FLOW_RESULTS)/$(GATED_STAGE).odb scripts/gated_share.tcl tests/cases/gated_share_bypass.tcl
	@if env GATED_ODB=$< GATED_CASE=tests/cases/gated_share_bypass.tcl \
		$(FLOW_TCL) scripts/gated_share.tcl > $(BUILD)/gated_share_bad.log 2>&1; then \
		echo "gated_share passed a bypassed design"; exit 1; fi
	@grep -q "^FAIL gated share .* below" $(BUILD)/gated_share_bad.log
	@grep "^FAIL" $(BUILD)/gated_share_bad.log
	@echo "PASS gated_share fails with two regions on the ungated clock, as it must"

# CLOCK TREE AND GLOBAL ROUTE
# Both stages are the project's own scripts on the flow's databases. ORFS then routes, fills and
# streams from the global route.
STAGE_TCL = env STAGE_DIR=$(FLOW_RESULTS) STAGE_REPORTS=$(BUILD)/reports FLOW_HOME=$(FLOW_HOME) \
	DONT_USE_CELLS="$(DONT_USE)" $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS)

.PHONY: cts grt route final gds trunk-report trunk-report-bad trunk-layers trunk-layers-bad

cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds

CTS_SCRIPT ?= flow/cts.tcl
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/cts.tcl flow/clock_straps.tcl flow/clock_trunk.tcl flow/scan_feed.tcl flow/test_mode_feed.tcl \
		flow/ready_tree.tcl flow/corners.tcl constraints/func.sdc constraints/flow.sdc constraints/crossings.sdc $(CTS_SCRIPT)
	@mkdir -p $(BUILD)/reports
	env CTS_INPUT=$< $(STAGE_TCL) $(CTS_SCRIPT) > $(BUILD)/cts.log 2>&1 || { grep -v 'STA-1[12]' $(BUILD)/cts.log | tail -40; exit 1; }
	@grep "FLW-08[4-6]" $(BUILD)/cts.log

# Shift-mode hold first, in a session of its own, then the functional repairs
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb flow/shift_hold.tcl flow/global_route.tcl constraints/shift.sdc
	@mkdir -p $(BUILD)/reports
	$(STAGE_TCL) flow/shift_hold.tcl > $(BUILD)/shift_hold.log 2>&1 || { grep -v 'STA-1[12]' $(BUILD)/shift_hold.log | tail -40; exit 1; }
	@grep "FLW-085[67]\|FLW-0841" $(BUILD)/shift_hold.log
	$(STAGE_TCL) flow/global_route.tcl > $(BUILD)/grt.log 2>&1 || { grep -v 'STA-1[12]' $(BUILD)/grt.log | tail -40; exit 1; }
	@grep "FLW-08[45]\|GRT-0018\|overflow" $(BUILD)/grt.log | tail -20

# ROUTING, FILL AND FINAL DATABASE
$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(BUILD)/settings/route.mk
	$(ORFS) do-5_2_route > $(BUILD)/route.log 2>&1 || { tail -40 $(BUILD)/route.log; exit 1; }
	@grep "DRT-0198\|Total wire length\|Total number of vias\|violations" $(BUILD)/route.log | tail -6

# The ECO repairs the routed database on its own extraction, each mode in a session of its own, routes
# the changes and places the fill. It stops with an error when timing is not met within ECO_ROUNDS.
ECO_ROUNDS ?= 3
ECO_TCL = flow/eco.tcl flow/eco_extract.tcl flow/clock_trim.tcl flow/eco_repair.tcl flow/eco_route.tcl flow/eco_release.tcl \
	flow/eco_fill.tcl
# The ECO stage starts from the detailed route, or from a later database that a variant names.
ECO_SOURCE ?= 5_2_route
ECO_ENV = env ECO_INPUT=$(FLOW_RESULTS)/$(ECO_SOURCE).odb OPENROAD=$(OPENROAD) FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_HOME=$(FLOW_HOME) DONT_USE_CELLS="$(DONT_USE)" \
	ECO_FILL_CELLS="$$($(ORFS) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')"

# Register clock pins over ECO_PIN_SLEW (ps at TT) are moved to the nearest leaf of their tree, 5 ps
# under sign-off's limit. A list of named cells to move or resize before the first repair can be given
# as ECO_MOVES. flow/eco_moves.txt is the list of run F11's layout, which ran at commit 43e9c3b, and
# names cells that no other layout holds.
ECO_PIN_SLEW ?= 55
ECO_MOVES ?=

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/$(ECO_SOURCE).odb $(ECO_TCL) flow/corners.tcl constraints/func.sdc \
		constraints/crossings.sdc constraints/shift.sdc $(ECO_MOVES)
	rm -rf $(BUILD)/eco
	$(ECO_ENV) ECO_OUTPUT=$@ ECO_WORK=$(BUILD)/eco ECO_REPORTS=$(BUILD)/reports ECO_ROUNDS=$(ECO_ROUNDS) \
		ECO_PIN_SLEW=$(ECO_PIN_SLEW) ECO_MOVES=$(ECO_MOVES) tclsh flow/eco.tcl > $(BUILD)/eco.log 2>&1 || { tail -30 $(BUILD)/eco.log; exit 1; }
	@grep "^ECO round\|^PASS" $(BUILD)/eco.log
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc

# With no repair round, the stage must fail on the routed database before its ECO.
.PHONY: eco-bad
eco-bad: $(FLOW_RESULTS)/5_2_route.odb $(ECO_TCL)
	rm -rf $(BUILD)/eco_bad
	@if $(ECO_ENV) ECO_OUTPUT=$(BUILD)/eco_bad/5_route.odb ECO_WORK=$(BUILD)/eco_bad ECO_REPORTS=$(BUILD)/eco_bad \
		ECO_ROUNDS=0 tclsh flow/eco.tcl > $(BUILD)/eco_bad.log 2>&1; then \
		echo "the ECO stage passed a database that misses hold"; exit 1; fi
	@grep -q "^FAIL ECO: timing or the local gates' clock slew not met after 0 rounds" $(BUILD)/eco_bad.log
	@grep "^ECO round\|^FAIL" $(BUILD)/eco_bad.log
	@echo "PASS the ECO stage fails on the routed database before its ECO, as it must"

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb flow/final_rc.tcl
	env QT_QPA_PLATFORM=offscreen $(ORFS) do-finish > $(BUILD)/final.log 2>&1 || { tail -40 $(BUILD)/final.log; exit 1; }

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS) do-gds > $(BUILD)/gds.log 2>&1 || { tail -40 $(BUILD)/gds.log; exit 1; }
	@ls -l $@

# TRUNK REPORT
# Each mode and corner in a session of its own. With TRUNK_SPEF_DIR set, the report reads the
# parasitics that sign-off extracted for each corner, and fails where one is missing.
TRUNK_SPEF_DIR ?=
trunk-report: $(FLOW_RESULTS)/$(TRUNK_STAGE).odb scripts/trunk_report.tcl
	@mkdir -p $(BUILD)/reports
	@status=0; for mode in func shift; do for corner in SS FF; do \
		log=$(BUILD)/reports/trunk_$${mode}_$$corner.log; \
		spef=; if [ -n "$(TRUNK_SPEF_DIR)" ]; then spef=TRUNK_SPEF=$(TRUNK_SPEF_DIR)/$$corner.spef; \
			[ -f $(TRUNK_SPEF_DIR)/$$corner.spef ] || { echo "FAIL no $(TRUNK_SPEF_DIR)/$$corner.spef"; status=1; continue; }; fi; \
		env TRUNK_MODE=$$mode TRUNK_CORNER=$$corner TRUNK_ODB=$< $$spef $(STAGE_TCL) scripts/trunk_report.tcl > $$log 2>&1 || status=1; \
		grep -q "^PASS trunk report" $$log || status=1; \
		grep "^PASS\|^FAIL\|^INFO\|rror" $$log; \
	done; done; exit $$status

# The report must fail with the port 2 gate moved away from the hub.
trunk-report-bad: $(FLOW_RESULTS)/$(TRUNK_STAGE).odb scripts/trunk_report.tcl tests/cases/trunk_gate_moved.tcl
	@mkdir -p $(BUILD)/reports
	@if env TRUNK_CORNER=SS TRUNK_ODB=$< TRUNK_CASE=tests/cases/trunk_gate_moved.tcl $(STAGE_TCL) \
		scripts/trunk_report.tcl > $(BUILD)/reports/trunk_bad.log 2>&1; then \
		echo "trunk_report passed a moved gate"; exit 1; fi
	@grep -q "^FAIL gate u_clock_ctrl.u_gate_port2" $(BUILD)/reports/trunk_bad.log
	@grep "^FAIL" $(BUILD)/reports/trunk_bad.log

# THRESHOLD MIX AND UTILIZATION
MIX_STAGE ?= 6_final
cell-mix: $(FLOW_RESULTS)/$(MIX_STAGE).odb scripts/cell_mix.tcl
	env MIX_ODB=$< $(FLOW_TCL) scripts/cell_mix.tcl > $(BUILD)/cell_mix.log 2>&1 || { grep "^FAIL\|rror" $(BUILD)/cell_mix.log; exit 1; }
	@grep -v "^\[\|^$$\|OpenROAD\|^Features\|^This program\|^license" $(BUILD)/cell_mix.log

# The check must fail with most logic swapped to SLVT.
cell-mix-bad: $(FLOW_RESULTS)/$(MIX_STAGE).odb scripts/cell_mix.tcl tests/cases/cell_mix_slvt.tcl
	@if env MIX_ODB=$< MIX_CASE=tests/cases/cell_mix_slvt.tcl $(FLOW_TCL) scripts/cell_mix.tcl \
		> $(BUILD)/cell_mix_bad.log 2>&1; then \
		echo "cell_mix passed a design swapped to SLVT"; exit 1; fi
	@grep -q "^FAIL SLVT share" $(BUILD)/cell_mix_bad.log
	@grep "^FAIL" $(BUILD)/cell_mix_bad.log
	@echo "PASS cell_mix fails with most logic on SLVT, as it must"

# HAND-OFF VIEWS
# Every view comes from the final database and one extraction. The extraction uses sign-off's rules
# and cut resistances, so its SPEF equals the one that sign-off times, and the views can be built
# before sign-off runs and compares them with the committed ones. Each mode's constraints, each
# corner's timing model and each mode and corner of the trunk report are written in a session of
# their own.
HANDOFF = build/handoff
HANDOFF_WORK = $(BUILD)/handoff
HANDOFF_ODB = $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS = $(FLOW_RESULTS)/6_final.gds
HANDOFF_SPEF = $(HANDOFF)/gwadar_swdp.spef
HANDOFF_RUN ?= not named
HANDOFF_TCL = env HANDOFF_DIR=$(HANDOFF) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) $(STAGE_TCL)
HANDOFF_SOURCE = Generated by make handoff from $(HANDOFF_ODB)
HANDOFF_TEXT = gwadar_swdp.lef gwadar_swdp_SS.lib gwadar_swdp_SS_early.lib gwadar_swdp_FF.lib gwadar_swdp_FF_early.lib \
	gwadar_swdp_func.sdc gwadar_swdp_shift.sdc \
	gwadar_swdp_trunk.txt
HANDOFF_VIEWS = gwadar_swdp.gds gwadar_swdp.v gwadar_swdp.spef $(HANDOFF_TEXT)
TRUNK_SESSIONS = func_SS func_FF shift_SS shift_FF

.PHONY: handoff handoff-commit handoff-spef-check handoff-spef-check-bad model-check model-check-bad

handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	{ echo "# $(HANDOFF_SOURCE)."; \
	  echo "# Run: $(HANDOFF_RUN)"; \
	  echo "# Database: $(HANDOFF_ODB), sha256 $$(sha256sum < $(HANDOFF_ODB) | cut -c1-64)"; \
	  echo "# Extraction: flow/handoff_spef.tcl, one SPEF for the SS and FF corners"; \
	  echo "# Views, each checked by sha256sum -c in the folder that holds it:"; \
	  cd $(HANDOFF) && sha256sum $(HANDOFF_VIEWS); } > $(HANDOFF)/MANIFEST
	@grep "^Verdict" $(HANDOFF)/gwadar_swdp_trunk.txt
	@ls -l $(HANDOFF)

# The committed text views, from a finished make handoff
handoff-commit: handoff
	mkdir -p handoff
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_TEXT) MANIFEST) handoff/

$(HANDOFF)/gwadar_swdp.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SPEF): $(HANDOFF_ODB) flow/handoff_spef.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(HANDOFF_TCL) flow/handoff_spef.tcl > $(HANDOFF_WORK)/spef.log 2>&1 || { tail -20 $(HANDOFF_WORK)/spef.log; exit 1; }

$(HANDOFF)/gwadar_swdp.lef $(HANDOFF)/gwadar_swdp.v $(HANDOFF)/gwadar_swdp_func.sdc &: $(HANDOFF_SPEF) flow/handoff.tcl \
		flow/corners.tcl constraints/func.sdc constraints/crossings.sdc
	env HANDOFF_MODE=func $(HANDOFF_TCL) flow/handoff.tcl > $(HANDOFF_WORK)/func.log 2>&1 \
		|| { grep -v 'STA-1[12]' $(HANDOFF_WORK)/func.log | tail -20; exit 1; }
	sed -i '1i # $(HANDOFF_SOURCE)' $(HANDOFF)/gwadar_swdp.lef $(HANDOFF)/gwadar_swdp_func.sdc
	sed -i '1i // $(HANDOFF_SOURCE)' $(HANDOFF)/gwadar_swdp.v

$(HANDOFF)/gwadar_swdp_shift.sdc: $(HANDOFF_SPEF) flow/handoff.tcl flow/corners.tcl constraints/shift.sdc
	env HANDOFF_MODE=shift $(HANDOFF_TCL) flow/handoff.tcl > $(HANDOFF_WORK)/shift.log 2>&1 \
		|| { grep -v 'STA-1[12]' $(HANDOFF_WORK)/shift.log | tail -20; exit 1; }
	sed -i '1i # $(HANDOFF_SOURCE)' $@

# write_timing_model counts an input's driving cell into every arc from it, the clock ports' too,
# so the models are written from the functional constraints without set_driving_cell.
$(HANDOFF_WORK)/model_func.sdc: $(HANDOFF)/gwadar_swdp_func.sdc
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

# Each corner gives a late model, for maximum delays, and an early one, for minimum delays. They differ
# only in the clock-to-output tables, which are measured on the flat design at each load of the
# model's axis, one session a load and four at a time (flow/handoff_outputs.tcl).
MODEL_SESSIONS ?= 4
MODEL_TCL = env HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_init -threads 1
define MODEL_RULE
$(HANDOFF)/gwadar_swdp_$(1).lib $(HANDOFF)/gwadar_swdp_$(1)_early.lib &: $(HANDOFF_WORK)/model_func.sdc \
		flow/handoff_corner.tcl flow/handoff_outputs.tcl scripts/model_tables.py
	rm -f $(HANDOFF_WORK)/outputs_$(1)_*.tsv
	env HANDOFF_CORNER=$(1) HANDOFF_MODEL_SDC=$$< HANDOFF_MODEL_RAW=$(HANDOFF_WORK)/model_$(1).lib \
		$(HANDOFF_TCL) flow/handoff_corner.tcl > $(HANDOFF_WORK)/$(1).log 2>&1 \
		|| { grep -v 'STA-1[12]' $(HANDOFF_WORK)/$(1).log | tail -20; exit 1; }
	$(PYTHON) scripts/model_tables.py --model $(HANDOFF_WORK)/model_$(1).lib --loads | tr ' ' '\n' | \
		xargs -P $(MODEL_SESSIONS) -I {} sh -c 'env HANDOFF_CORNER=$(1) HANDOFF_MODEL_LOAD={} \
		HANDOFF_MODEL_SDC=$$< HANDOFF_MODEL_RAW=$(HANDOFF_WORK)/model_$(1).lib \
		HANDOFF_MODEL_TABLE=$(HANDOFF_WORK)/outputs_$(1)_{}.tsv $(MODEL_TCL) flow/handoff_outputs.tcl \
		> $(HANDOFF_WORK)/outputs_$(1)_{}.log 2>&1 || { tail -5 $(HANDOFF_WORK)/outputs_$(1)_{}.log; exit 255; }'
	$(PYTHON) scripts/model_tables.py --model $(HANDOFF_WORK)/model_$(1).lib --table $(HANDOFF_WORK)/outputs_$(1)_*.tsv \
		--corner $(1) --late $(HANDOFF)/gwadar_swdp_$(1).lib --early $(HANDOFF)/gwadar_swdp_$(1)_early.lib
	sed -i '1i /* $(HANDOFF_SOURCE), write_timing_model with clock-to-output tables by scripts/model_tables.py */' \
		$(HANDOFF)/gwadar_swdp_$(1).lib $(HANDOFF)/gwadar_swdp_$(1)_early.lib
endef
$(foreach corner,SS FF,$(eval $(call MODEL_RULE,$(corner))))

# The report's own verdict goes into the document. Only a session that ends early stops the views.
$(HANDOFF_WORK)/trunk_%.tsv: $(HANDOFF_SPEF) scripts/trunk_report.tcl constraints/flow.sdc constraints/func.sdc \
		constraints/crossings.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	env TRUNK_MODE=$(word 1,$(subst _, ,$*)) TRUNK_CORNER=$(word 2,$(subst _, ,$*)) TRUNK_ODB=$(HANDOFF_ODB) \
		TRUNK_SPEF=$(HANDOFF_SPEF) TRUNK_TABLE=$@.new $(STAGE_TCL) scripts/trunk_report.tcl > $(HANDOFF_WORK)/trunk_$*.log 2>&1; \
		grep "^\(PASS\|FAIL\) trunk report" $(HANDOFF_WORK)/trunk_$*.log
	mv $@.new $@

$(HANDOFF)/gwadar_swdp_trunk.txt: $(foreach session,$(TRUNK_SESSIONS),$(HANDOFF_WORK)/trunk_$(session).tsv) \
		scripts/trunk_document.py
	$(PYTHON) scripts/trunk_document.py --database $(HANDOFF_ODB) --spef $(HANDOFF_SPEF) --out $@ \
		$(foreach session,$(TRUNK_SESSIONS),$(HANDOFF_WORK)/trunk_$(session).tsv)

# SPEF AGREEMENT
# After sign-off, its extraction of each corner must equal the views' own, the date line aside. The
# rule compares the files as they stand and remakes nothing.
SIGNOFF_SPEF_DIR ?= build/signoff/full/parasitics
handoff-spef-check:
	@test -s $(HANDOFF_SPEF) || { echo "FAIL no $(HANDOFF_SPEF)"; exit 1; }; \
	ours=$$(sed '/^\*DATE /d' $(HANDOFF_SPEF) | sha256sum); \
	for corner in SS FF; do \
		spef=$(SIGNOFF_SPEF_DIR)/$$corner.spef; \
		test -s $$spef || { echo "FAIL no $$spef"; exit 1; }; \
		theirs=$$(sed '/^\*DATE /d' $$spef | sha256sum); \
		test "$$ours" = "$$theirs" || { echo "FAIL $$spef differs from $(HANDOFF_SPEF)"; exit 1; }; \
	done; echo "PASS sign-off's SS and FF parasitics equal $(HANDOFF_SPEF)"

# The comparison must fail with one capacitance changed.
handoff-spef-check-bad: $(HANDOFF_SPEF) tests/cases/spef_one_cap.sed
	@mkdir -p $(HANDOFF_WORK)/spef_bad
	sed -f tests/cases/spef_one_cap.sed $(HANDOFF_SPEF) > $(HANDOFF_WORK)/spef_bad/SS.spef
	ln -sf SS.spef $(HANDOFF_WORK)/spef_bad/FF.spef
	@if $(MAKE) --no-print-directory handoff-spef-check SIGNOFF_SPEF_DIR=$(HANDOFF_WORK)/spef_bad \
		> $(HANDOFF_WORK)/spef_bad.log 2>&1; then \
		echo "handoff-spef-check passed a changed SPEF"; exit 1; fi
	@grep "^FAIL" $(HANDOFF_WORK)/spef_bad.log
	@rm -r $(HANDOFF_WORK)/spef_bad

# TIMING MODEL CHECK
# Flat timing of each port group, one corner a session, against each corner's model
MODEL_CHECK = $(HANDOFF_WORK)/model_check
$(MODEL_CHECK)/flat_%.tsv: $(HANDOFF_WORK)/model_func.sdc scripts/model_flat.tcl
	@mkdir -p $(@D)
	env MODEL_CORNER=$* MODEL_ODB=$(HANDOFF_ODB) MODEL_SPEF=$(HANDOFF_SPEF) MODEL_SDC=$< MODEL_FLAT=$@.new \
		$(STAGE_TCL) scripts/model_flat.tcl > $(MODEL_CHECK)/flat_$*.log 2>&1 \
		|| { grep -v 'STA-1[12]' $(MODEL_CHECK)/flat_$*.log | tail -20; exit 1; }
	mv $@.new $@

model-check: $(foreach corner,SS FF,$(HANDOFF)/gwadar_swdp_$(corner).lib $(HANDOFF)/gwadar_swdp_$(corner)_early.lib \
		$(MODEL_CHECK)/flat_$(corner).tsv) scripts/model_check.py
	@status=0; for corner in SS FF; do \
		$(PYTHON) scripts/model_check.py --corner $$corner --arrival late --lib $(HANDOFF)/gwadar_swdp_$$corner.lib \
			--flat $(MODEL_CHECK)/flat_$$corner.tsv || status=1; \
		$(PYTHON) scripts/model_check.py --corner $$corner --arrival early --lib $(HANDOFF)/gwadar_swdp_$${corner}_early.lib \
			--flat $(MODEL_CHECK)/flat_$$corner.tsv || status=1; \
	done; exit $$status

# The check must fail on the SS model with one setup arc moved by 5 ps, and on the late SS model read
# as the early one.
model-check-bad: $(HANDOFF)/gwadar_swdp_SS.lib $(MODEL_CHECK)/flat_SS.tsv scripts/model_check.py \
		tests/cases/model_arc_moved.py
	$(PYTHON) tests/cases/model_arc_moved.py $(HANDOFF)/gwadar_swdp_SS.lib $(MODEL_CHECK)/moved_SS.lib
	@if $(PYTHON) scripts/model_check.py --corner SS --arrival late --lib $(MODEL_CHECK)/moved_SS.lib \
		--flat $(MODEL_CHECK)/flat_SS.tsv > $(MODEL_CHECK)/bad.log 2>&1; then \
		echo "model_check passed a model with a moved arc"; exit 1; fi
	@grep -q "^FAIL tx2_in setup SS" $(MODEL_CHECK)/bad.log
	@grep "^FAIL" $(MODEL_CHECK)/bad.log
	@if $(PYTHON) scripts/model_check.py --corner SS --arrival early --lib $(HANDOFF)/gwadar_swdp_SS.lib \
		--flat $(MODEL_CHECK)/flat_SS.tsv > $(MODEL_CHECK)/bad_early.log 2>&1; then \
		echo "model_check passed the late model as the early one"; exit 1; fi
	@grep "^FAIL" $(MODEL_CHECK)/bad_early.log
	@echo "PASS model_check fails on a model with one setup arc moved by 5 ps and on the late model read as the early one, as it must"

-include flow/netlist_checks.mk

# TRUNK LAYERS
# Every trunk net on M6 and M7, but for the stacks down to its cell pins
# The worst setup slack from each txP_ready input at SS, on sign-off's SS parasitics of the last
# full run (READY_SPEF= for another extraction of the same database).
READY_SPEF ?= build/signoff/full/parasitics/SS.spef
.PHONY: ready-slack
ready-slack: $(FLOW_RESULTS)/6_final.odb scripts/ready_slack.tcl
	@mkdir -p $(BUILD)/reports
	env READY_ODB=$< READY_SPEF=$(READY_SPEF) $(STAGE_TCL) scripts/ready_slack.tcl > $(BUILD)/reports/ready_slack.log 2>&1 || { tail -5 $(BUILD)/reports/ready_slack.log; exit 1; }
	@grep "^tx._ready" $(BUILD)/reports/ready_slack.log

trunk-layers: $(FLOW_RESULTS)/$(TRUNK_STAGE).odb scripts/trunk_layers.tcl
	@mkdir -p $(BUILD)/reports
	env TRUNK_ODB=$< $(STAGE_TCL) scripts/trunk_layers.tcl > $(BUILD)/reports/trunk_layers.log 2>&1 || { grep "^FAIL\|rror" $(BUILD)/reports/trunk_layers.log; exit 1; }
	@grep "^PASS\|^FAIL" $(BUILD)/reports/trunk_layers.log

# The check must fail with one trunk net rerouted on M4.
trunk-layers-bad: $(FLOW_RESULTS)/$(TRUNK_STAGE).odb scripts/trunk_layers.tcl tests/cases/trunk_wire_m4.tcl
	@mkdir -p $(BUILD)/reports
	@if env TRUNK_ODB=$< TRUNK_CASE=tests/cases/trunk_wire_m4.tcl $(STAGE_TCL) scripts/trunk_layers.tcl \
		> $(BUILD)/reports/trunk_layers_bad.log 2>&1; then \
		echo "trunk_layers passed a trunk net on M4"; exit 1; fi
	@grep -q "^FAIL trunk layers" $(BUILD)/reports/trunk_layers_bad.log
	@grep "^FAIL" $(BUILD)/reports/trunk_layers_bad.log
