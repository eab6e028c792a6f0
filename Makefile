# ============================================================================
# Makefile : test, flow, sign-off and hand-off targets
# ============================================================================
SHELL      := /bin/bash
export TMPDIR ?= /tmp
PYTHON     ?= python3
SIGNOFF_J  ?= 8

.PHONY: ci lock-bench model-test signoff-port signoff-top signoff handoff clean

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: lock-bench model-test four-state four-state-cases ci-flow early

lock-bench:
	signoff run signoff/vcat_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_J) \
	  --out build/signoff/ci_bench

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

# ----------------------------------------------------------------------------
# Flow stages of both levels
# ----------------------------------------------------------------------------
-include flow/flow.mk
-include scripts/checks.mk
-include scripts/stop_restart.mk
-include scripts/flat_timing.mk

# ----------------------------------------------------------------------------
# Early sign-off: the placed partition and the synthesized top
# ----------------------------------------------------------------------------
.PHONY: early
early:
	$(MAKE) -f flow/flow.mk ci-top-synth
	signoff run signoff/vcat_port.toml --early $(PORT_RESULTS)/3_place.odb -j $(SIGNOFF_J) --out build/signoff/early_port
	signoff run signoff/vcat_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_J) --out build/signoff/early_top

# ----------------------------------------------------------------------------
# Sign-off of one level
# ----------------------------------------------------------------------------
signoff-port:
	$(MAKE) -f flow/flow.mk port-gds port-views
	signoff run signoff/vcat_port.toml -j $(SIGNOFF_J)

signoff-top: signoff-port
	$(MAKE) -f flow/flow.mk top-gds
	signoff run signoff/vcat_top.toml -j $(SIGNOFF_J)

# ----------------------------------------------------------------------------
# Whole sign-off: both levels to GDS, sign-off, then every own check
# ----------------------------------------------------------------------------
# Each step runs whatever the steps before it gave, and the summary fails if
# any step failed or left no result. The steps reach make through variables
# rather than a bare $(MAKE), so that make -n prints them and runs none.
# The ECO stages stay out, as they are out of the chain to the final stage.
SIGNOFF_STEPS  := build/signoff/steps
FLOW_MAKE      := $(MAKE) --no-print-directory -f flow/flow.mk
CHECK_MAKE     := $(MAKE) --no-print-directory
RUN_STEP       := scripts/run_step.sh $(SIGNOFF_STEPS)
FINAL_NETLISTS := --port $(PORT_RESULTS)/6_final.v --top $(TOP_RESULTS)/6_final.v
STEP_NAMES     := flow-port flow-top signoff-port signoff-top port-check top-check four-state \
                  scan-shift stop-restart flat-timing port-measure top-measure

.PHONY: signoff-summary-cases

signoff:
	@rm -rf $(SIGNOFF_STEPS)
	$(RUN_STEP) flow-port    -                         $(FLOW_MAKE) port-gds port-views
	$(RUN_STEP) flow-top     -                         $(FLOW_MAKE) top-gds
	$(RUN_STEP) signoff-port '^SIGNOFF PASS vcat_port' signoff run signoff/vcat_port.toml --record -j $(SIGNOFF_J)
	$(RUN_STEP) signoff-top  '^SIGNOFF PASS vcat_top'  signoff run signoff/vcat_top.toml --record -j $(SIGNOFF_J)
	$(RUN_STEP) port-check   -                         $(FLOW_MAKE) port-check
	$(RUN_STEP) top-check    -                         $(FLOW_MAKE) top-check
	$(RUN_STEP) four-state   '^FOUR-STATE PASS'        $(CHECK_MAKE) four-state FOUR_STATE_NETLISTS="$(FINAL_NETLISTS)"
	$(RUN_STEP) scan-shift   '^SCAN-SHIFT PASS'        $(CHECK_MAKE) scan-shift
	$(RUN_STEP) stop-restart '^STOP-RESTART PASS'      $(CHECK_MAKE) stop-restart
	$(RUN_STEP) flat-timing  '^FLAT-TIMING PASS'       $(CHECK_MAKE) flat-timing
	$(RUN_STEP) port-measure -                         $(FLOW_MAKE) port-measure
	$(RUN_STEP) top-measure  -                         $(FLOW_MAKE) top-measure
	$(PYTHON) scripts/step_summary.py $(SIGNOFF_STEPS) $(STEP_NAMES)

# Fake step results: the summary must pass on the passing steps alone and
# fail on the whole list, naming the failing step
STEP_CASE     := tests/cases/signoff_steps_one_fail.txt
STEP_CASE_DIR := build/signoff/step_cases/one_fail

signoff-summary-cases:
	@rm -rf $(STEP_CASE_DIR)
	@grep -v '^#' $(STEP_CASE) | while IFS='|' read -r name status pattern line; do \
	  trim() { echo "$$1" | sed 's/^ *//; s/ *$$//'; }; \
	  scripts/run_step.sh $(STEP_CASE_DIR) "$$(trim "$$name")" "$$(trim "$$pattern")" \
	    sh -c 'echo "$$1"; exit "$$2"' fake "$$(trim "$$line")" "$$(trim "$$status")" > /dev/null; \
	done
	@names=$$(grep -v '^#' $(STEP_CASE) | cut -d'|' -f1); \
	passing=$$(grep -v '^#' $(STEP_CASE) | awk -F'|' '$$2 + 0 == 0 { print $$1 }'); \
	$(PYTHON) scripts/step_summary.py $(STEP_CASE_DIR) $$passing > $(STEP_CASE_DIR)/passing.log \
	  || { cat $(STEP_CASE_DIR)/passing.log; echo "STEPS CASE FAIL the passing steps failed"; exit 1; }; \
	if $(PYTHON) scripts/step_summary.py $(STEP_CASE_DIR) $$names > $(STEP_CASE_DIR)/all.log; then \
	  cat $(STEP_CASE_DIR)/all.log; echo "STEPS CASE FAIL one_fail passed"; exit 1; \
	fi; \
	cat $(STEP_CASE_DIR)/all.log; \
	grep -q "^STEPS FAIL 1 of 12: stop-restart$$" $(STEP_CASE_DIR)/all.log \
	  || { echo "STEPS CASE FAIL one_fail failed for another reason"; exit 1; }; \
	echo "STEPS CASE PASS one_fail failed as expected"

# ----------------------------------------------------------------------------
# Hand-off to chip integration
# ----------------------------------------------------------------------------
# HANDOFF_ROOT is the build folder that holds flow/ and signoff/. Another
# build is handed off with make handoff-views HANDOFF_ROOT=DIR, which runs no
# flow stage. The platform has one set of extraction rules, nominal, for
# every corner.
HANDOFF_ROOT     ?= build
HANDOFF_OUT      ?= build/handoff
HANDOFF_LOGS     ?= build/handoff_logs
HANDOFF_RUN      ?=
HANDOFF_REPORTS  ?= --report vcat_port=$(HANDOFF_ROOT)/signoff/vcat_port/report.json \
                    --report vcat_top=$(HANDOFF_ROOT)/signoff/vcat_top/report.json
HANDOFF_RCX_SLOW ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
HANDOFF_RCX_FAST ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

.PHONY: handoff-views handoff-cases

handoff: port-gds port-views top-gds
	$(MAKE) --no-print-directory handoff-views

handoff-views:
	@test -n "$(HANDOFF_RUN)" || { echo "HANDOFF FAIL no run name, give HANDOFF_RUN=NAME"; exit 1; }
	VCAT_RCX_SLOW=$(HANDOFF_RCX_SLOW) VCAT_RCX_FAST=$(HANDOFF_RCX_FAST) \
	  flow/scripts/handoff.sh $(HANDOFF_ROOT) $(HANDOFF_OUT) $(HANDOFF_LOGS)
	$(PYTHON) scripts/handoff_manifest.py --root $(HANDOFF_ROOT) --out $(HANDOFF_OUT) --logs $(HANDOFF_LOGS) \
	  --run "$(HANDOFF_RUN)" $(HANDOFF_REPORTS)

# Each bad folder must fail on the line that names its view
HANDOFF_CASES := empty:spef/vcat_top_fast.spef missing:lib/vcat_port_fast.lib

handoff-cases:
	@for entry in $(HANDOFF_CASES); do \
	  mode=$${entry%%:*}; view=$${entry#*:}; \
	  case=build/handoff_cases/$$mode; \
	  $(PYTHON) tests/cases/handoff_break.py --mode $$mode --view $$view $(HANDOFF_OUT) $$case || exit 1; \
	  if $(PYTHON) scripts/handoff_manifest.py --root $(HANDOFF_ROOT) --out $$case --logs $(HANDOFF_LOGS) \
	       --run case_$$mode > $$case.log 2>&1; then \
	    echo "HANDOFF CASE FAIL $$mode passed, see $$case.log"; exit 1; \
	  fi; \
	  grep -m 1 "HANDOFF FAIL $$view is $$mode" $$case.log \
	    || { echo "HANDOFF CASE FAIL $$mode failed for another reason, see $$case.log"; exit 1; }; \
	done
	@echo "HANDOFF CASE PASS every bad folder failed on its view"

clean:
	rm -rf build/signoff build/flow build/handoff build/handoff_logs build/handoff_cases
