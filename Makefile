CONFIG  ?= signoff/gwadar_swdp.toml
JOBS    ?= 8
SIGNOFF ?= signoff
SIGNOFF_ARGS ?=

.PHONY: ci check-function bench mutants coverage model model-test signoff signoff-own

# FUNCTION CHECKS
check-function:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/function

bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

coverage:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only coverage --out build/signoff/coverage

model-test:
	python3 -m pytest -q model/tests

# PROTOCOL MODELS (outside CI)
model:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	bash model/murphi/run_models.sh

# SIGN-OFF
# The layout is rebuilt from the sources to GDS, and the hand-off views are built from it before the
# sign-off run, which compares them with the committed ones. The project's own checks run beside it
# on the same database. Afterwards sign-off's parasitics must equal the views' extraction, on which
# the trunk report was made. Release 1.1's capture ECO runs on the same final database beside release
# 1.0's sign-off, and its own sign-off follows. Every step runs, and each prints its verdict.
OWN_CHECKS = scan-shift scan-shift-bad reset-xsim reset-xsim-bad trunk-report-bad \
	cell-mix cell-mix-bad gated-share model-check model-check-bad handoff-spef-check-bad trunk-layers trunk-layers-bad \
	keepout-check keepout-check-bad
CAPTURE_THREADS ?= 4

signoff: handoff
	@mkdir -p build/own
	@status=0; \
	$(MAKE) --no-print-directory handoff-capture FLOW_THREADS=$(CAPTURE_THREADS) > build/handoff_capture.log 2>&1 & \
	capture=$$!; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/full > build/signoff_full.log 2>&1 & \
	run=$$!; \
	$(MAKE) --no-print-directory signoff-own FLOW_THREADS=4 NETLIST_THREADS=4 || status=1; \
	wait $$run || status=1; \
	tail -1 build/signoff_full.log; \
	if $(MAKE) --no-print-directory handoff-spef-check > build/own/handoff-spef-check.log 2>&1; \
	then echo "PASS handoff-spef-check"; else echo "FAIL handoff-spef-check (build/own/handoff-spef-check.log)"; status=1; fi; \
	if grep -q "^Verdict     PASS" build/handoff/gwadar_swdp_trunk.txt; \
	then echo "PASS trunk-report"; else echo "FAIL trunk-report (build/handoff/gwadar_swdp_trunk.txt)"; status=1; fi; \
	if wait $$capture; then echo "PASS handoff-capture"; else echo "FAIL handoff-capture (build/handoff_capture.log)"; status=1; fi; \
	$(MAKE) --no-print-directory signoff-capture || status=1; \
	exit $$status

signoff-own:
	@mkdir -p build/own
	@status=0; for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check GATED_STAGE=6_final > build/own/$$check.log 2>&1; \
		then echo "PASS $$check"; else echo "FAIL $$check (build/own/$$check.log)"; status=1; fi; \
	done; exit $$status

# CONTINUOUS INTEGRATION
# The function checks and the flow share nothing, so they run side by side with about half of the
# cores each. The function log follows the flow's output once both have ended. The flow is release
# 2.0's. Release 1.0's stages are frozen, and make signoff rebuilds them.
CI_CORES ?= $(shell nproc)
CI_FLOW_THREADS = $(shell echo $$(( $(CI_CORES) / 2 > 1 ? $(CI_CORES) / 2 : 1 )))
CI_FUNCTION_JOBS = $(shell echo $$(( $(CI_CORES) - $(CI_FLOW_THREADS) > 1 ? $(CI_CORES) - $(CI_FLOW_THREADS) : 1 )))

ci:
	@mkdir -p build
	@status=0; start=$$(date +%s); \
	{ $(MAKE) --no-print-directory model-test check-function JOBS=$(CI_FUNCTION_JOBS); code=$$?; \
		echo "function checks ended after $$(( $$(date +%s) - start )) s"; exit $$code; } > build/ci_function.log 2>&1 & \
	function=$$!; \
	$(MAKE) --no-print-directory ci-lp FLOW_THREADS=$(CI_FLOW_THREADS) || status=1; \
	echo "flow ended after $$(( $$(date +%s) - start )) s"; \
	wait $$function || status=1; \
	cat build/ci_function.log; \
	exit $$status

include flow/flow.mk
include eco/eco.mk
include flow/lp.mk
