# RELEASE 2.0
# The low-power revision builds as the flow variant lp in build/lp. It has its own synthesis script with
# the gate list, release 1.0's outline and a clock stage that builds trees behind the local gates. Every
# other stage is release 1.0's rule, run with these settings, so `make lp-TARGET` runs TARGET for it.
LP_BUILD = build/lp
# The ECO stage splits a local gate whose worst clock pin exceeds this slew (ps, at the typical corner,
# on its own extraction, which read L5's 86.1 ps as sign-off did). Sign-off limits clock slew to 60 ps
# at TT; 5 ps are left for later edits, since in run L6 the clones and hold buffers of one round moved
# unsplit gates by up to 1.4 ps at the slow corner before the next.
ECO_GATE_SLEW ?= 55
# A round that splits gates routes them before the next round judges them, so the revision takes one
# round more than release 1.0.
LP_ECO_ROUNDS ?= 4
LP_RESULTS = $(LP_BUILD)/results/asap7/gwadar_swdp/lp
LP_BASE_STAT = build/flow/reports/asap7/gwadar_swdp/base/synth_stat.txt
LP_VARS = FLOW_VARIANT=lp BUILD=$(LP_BUILD) FLOW_CONFIG=flow/config_lp.mk CTS_SCRIPT=flow/cts_lp.tcl \
	FLOORPLAN_STAT=$(LP_BASE_STAT) FLOORPLAN_INPUTS=$(LP_BASE_STAT) SYNTH_INPUTS="flow/synth_lp.tcl flow/lp_gates.txt" \
	HANDOFF=build/handoff_lp HANDOFF_WORK=$(LP_BUILD)/handoff EARLY_CONFIG=signoff/gwadar_swdp_lp.toml ECO_SOURCE=5_2_slew \
	ECO_GATE_SLEW=$(ECO_GATE_SLEW) ECO_ROUNDS=$(LP_ECO_ROUNDS) ECO_MOVES=
LP = $(MAKE) --no-print-directory $(LP_VARS)

.PHONY: lp-census ci-lp

# CI's flow and checks, on the revision's global placement. Release 1.0's synthesis, which gives the
# outline, runs beside the revision's.
ci-lp:
	$(MAKE) --no-print-directory -j 2 $(LP_BASE_STAT) lp-synth
	$(LP) ci-flow

lp-%:
	@$(LP) $*

# Release 1.0's synthesis gives the outline.
$(LP_BASE_STAT):
	$(MAKE) --no-print-directory FLOW_VARIANT=base BUILD=build/flow FLOW_CONFIG=flow/config.mk SYNTH_INPUTS= synth

# SLEW REPAIR ON THE ROUTED DATABASE
# Between the detailed route and the ECO stage: slew and capacitance repaired on the routed database's
# extraction, with a margin of 20%, and the changed nets routed (flow/slew_lp.tcl).
SLEW_MARGIN ?= 20
$(FLOW_RESULTS)/5_2_slew.odb: $(FLOW_RESULTS)/5_2_route.odb flow/slew_lp.tcl flow/eco_extract.tcl flow/eco_route.tcl flow/corners.tcl \
		constraints/func.sdc constraints/crossings.sdc
	rm -rf $(BUILD)/slew
	@mkdir -p $(BUILD)/slew
	env ECO_INPUT=$< ECO_SPEF=$(BUILD)/slew/routed.spef $(STAGE_TCL) flow/eco_extract.tcl > $(BUILD)/slew/extract.log 2>&1 \
		|| { tail -30 $(BUILD)/slew/extract.log; exit 1; }
	env SLEW_INPUT=$< SLEW_SPEF=$(BUILD)/slew/routed.spef SLEW_OUTPUT=$(BUILD)/slew/repaired.odb SLEW_MARGIN=$(SLEW_MARGIN) \
		$(STAGE_TCL) flow/slew_lp.tcl > $(BUILD)/slew/repair.log 2>&1 || { grep -v 'STA-1[12]' $(BUILD)/slew/repair.log | tail -30; exit 1; }
	@grep "FLW-089[1-5]" $(BUILD)/slew/repair.log
	env ECO_ROUND=slew ECO_INPUT=$(BUILD)/slew/repaired.odb ECO_OUTPUT=$(BUILD)/slew/routed.odb ECO_STATUS=$(BUILD)/slew/route.status \
		ECO_REPORTS=$(BUILD)/slew $(STAGE_TCL) flow/eco_route.tcl > $(BUILD)/slew/route.log 2>&1 \
		|| { tail -30 $(BUILD)/slew/route.log; exit 1; }
	grep -q "^violations 0$$" $(BUILD)/slew/route.status || { echo "FAIL slew repair: $$(cat $(BUILD)/slew/route.status) ($(BUILD)/slew/eco_slew_drc.rpt)"; exit 1; }
	cp $(BUILD)/slew/routed.odb $@

# LOAD-ENABLE CENSUS
# Synthesis with every group that has a load enable behind a gate of its own, then the workload on
# that netlist, counting each gate's enabled edges.
CENSUS_BUILD = build/census
CENSUS_NETLIST = $(CENSUS_BUILD)/results/asap7/gwadar_swdp/lp/lp_census.v
CENSUS_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config_lp.mk FLOW_VARIANT=lp \
	WORK_HOME=$(CENSUS_BUILD) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(DONT_USE)"

$(CENSUS_NETLIST): $(RTL) flow/synth_lp.tcl flow/config_lp.mk
	rm -rf $(CENSUS_BUILD)
	env LP_CENSUS=1 $(CENSUS_ORFS) do-yosys-canonicalize do-yosys > $(CENSUS_BUILD).log 2>&1 \
		|| { tail -30 $(CENSUS_BUILD).log; exit 1; }
	test -s $@

# The gate list that the census writes must equal the committed one.
lp-census: $(CENSUS_NETLIST) scripts/lp_census.py scripts/lp_census_gate.sv
	$(PYTHON) scripts/lp_census.py --netlist $(CENSUS_NETLIST) --work $(CENSUS_BUILD)/run --threads $(FLOW_THREADS) \
		--out $(CENSUS_BUILD)/census.tsv --gate-list $(CENSUS_BUILD)/lp_gates.txt
	diff $(CENSUS_BUILD)/lp_gates.txt flow/lp_gates.txt && echo "PASS the census gives the committed gate list"

# LOCAL GATES
# Every local gate opens on scan_en and drives only registers that may be gated. CI judges them on the
# global placement.
LOCAL_STAGE ?= $(GATED_STAGE)
ifeq ($(FLOW_VARIANT),lp)
ci-checks: local-gates local-gates-bad
endif
local-gates: $(FLOW_RESULTS)/$(LOCAL_STAGE).odb scripts/local_gates.tcl
	env LOCAL_ODB=$< $(FLOW_TCL) scripts/local_gates.tcl > $(BUILD)/local_gates.log 2>&1 \
		|| { grep "^FAIL\|rror" $(BUILD)/local_gates.log | head -20; exit 1; }
	@grep "^local gates\|^PASS" $(BUILD)/local_gates.log

# The check must fail with one gate's test enable tied low and a synchronizer flop moved behind a gate.
local-gates-bad: $(FLOW_RESULTS)/$(LOCAL_STAGE).odb scripts/local_gates.tcl tests/cases/local_gate_broken.tcl
	@if env LOCAL_ODB=$< LOCAL_CASE=tests/cases/local_gate_broken.tcl $(FLOW_TCL) scripts/local_gates.tcl \
		> $(BUILD)/local_gates_bad.log 2>&1; then \
		echo "local_gates passed a broken design"; exit 1; fi
	@grep -q "^FAIL local gate .*: SE is not driven from scan_en" $(BUILD)/local_gates_bad.log
	@grep -q "^FAIL local gate .*_sync.*must stay ungated" $(BUILD)/local_gates_bad.log
	@grep "^FAIL" $(BUILD)/local_gates_bad.log
	@echo "PASS local_gates fails with a test enable tied low and a gated synchronizer, as it must"

# HAND-OFF VIEWS OF RELEASE 2.0
LP_HANDOFF = build/handoff_lp
LP_HANDOFF_VARS = HANDOFF_SOURCE="Generated by make handoff-lp from $(LP_RESULTS)/6_final.odb" \
	HANDOFF_TEXT="$(HANDOFF_TEXT) gwadar_swdp_capture.sdc"

.PHONY: handoff-lp handoff-lp-commit signoff-lp signoff-lp-own local-gates local-gates-bad

handoff-lp:
	$(LP) handoff $(LP_HANDOFF_VARS)

handoff-lp-commit: handoff-lp
	mkdir -p handoff/lp
	cp $(addprefix $(LP_HANDOFF)/,$(HANDOFF_TEXT) gwadar_swdp_capture.sdc MANIFEST) handoff/lp/

# SIGN-OFF OF RELEASE 2.0
# The revision's own checks run one after another beside the sign-off run, on its database.
LP_OWN = SIGNOFF_SPEF_DIR=build/signoff/lp/parasitics KEEPOUT_STAGE=lp $(LP_HANDOFF_VARS)
LP_OWN_CHECKS = scan-shift scan-shift-bad reset-xsim reset-xsim-bad trunk-report-bad cell-mix cell-mix-bad \
	gated-share gated-share-bad model-check model-check-bad handoff-spef-check-bad trunk-layers trunk-layers-bad \
	keepout-check keepout-check-bad local-gates local-gates-bad

signoff-lp-own:
	@mkdir -p build/own_lp
	@status=0; for check in $(LP_OWN_CHECKS); do \
		if $(LP) $$check GATED_STAGE=6_final $(LP_OWN) > build/own_lp/$$check.log 2>&1; \
		then echo "PASS $$check"; else echo "FAIL $$check (build/own_lp/$$check.log)"; status=1; fi; \
	done; exit $$status

# The revision's sign-off compares its pins and outline with release 1.0's final database, which is
# built first where it is missing.
LP_BASE_FINAL = build/flow/results/asap7/gwadar_swdp/base/6_final.odb

signoff-lp: handoff-lp
	@test -f $(LP_BASE_FINAL) || $(MAKE) --no-print-directory final
	@status=0; \
	$(SIGNOFF) run signoff/gwadar_swdp_lp.toml -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/lp \
		> build/signoff_lp.log 2>&1 & \
	run=$$!; \
	$(MAKE) --no-print-directory signoff-lp-own FLOW_THREADS=4 NETLIST_THREADS=4 || status=1; \
	wait $$run || status=1; \
	tail -1 build/signoff_lp.log; \
	if $(LP) handoff-spef-check $(LP_OWN) > build/own_lp/handoff-spef-check.log 2>&1; \
	then echo "PASS handoff-spef-check"; else echo "FAIL handoff-spef-check (build/own_lp/handoff-spef-check.log)"; status=1; fi; \
	if grep -q "^Verdict     PASS" $(LP_HANDOFF)/gwadar_swdp_trunk.txt; \
	then echo "PASS trunk-report"; else echo "FAIL trunk-report ($(LP_HANDOFF)/gwadar_swdp_trunk.txt)"; status=1; fi; \
	exit $$status
