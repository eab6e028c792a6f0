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
ci: lock-bench eco-lock-bench eco-unit eco-unit-cases model-test four-state four-state-cases strict-antenna-cases ci-flow early

lock-bench:
	signoff run signoff/vcat_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_J) \
	  --out build/signoff/ci_bench

# Release 1.1: the patched copy's lock, design and bench checks
eco-lock-bench:
	$(MAKE) --no-print-directory -f flow/flow.mk eco-sources
	signoff run signoff/vcat_top_eco.toml --only lock,design,bench -j $(SIGNOFF_J) \
	  --out build/signoff/ci_eco_bench

# Unit test of the patched status counters, which must fail on release 1.0's
ECO_UNIT_CELL := tests/scan_shift/sg13g2_slgcp_1.v

.PHONY: eco-lock-bench eco-unit eco-unit-cases
eco-unit:
	$(MAKE) --no-print-directory -f flow/flow.mk eco-sources
	CELL_MODEL=$(ECO_UNIT_CELL) bash build/eco/src/tb/run_status_unit.sh build/eco/src/rtl build/eco/unit

eco-unit-cases:
	$(MAKE) --no-print-directory -f flow/flow.mk eco-sources
	@if CELL_MODEL=$(ECO_UNIT_CELL) bash build/eco/src/tb/run_status_unit.sh rtl build/eco/unit_release_1_0 \
	     +define+RELEASE_1_0 > build/eco/unit_release_1_0.log 2>&1; then \
	  echo "STATUS-UNIT CASE FAIL the unit test passed on release 1.0's counters"; exit 1; \
	fi
	@grep -m 1 "FAIL" build/eco/unit_release_1_0.log
	@echo "STATUS-UNIT CASE PASS the unit test fails on release 1.0's counters"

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
# Whole sign-off: both levels to GDS, the ECO, sign-off, then every own check
# ----------------------------------------------------------------------------
# Each step runs whatever the steps before it gave, and the summary fails if
# any step failed or left no result. Steps that do not depend on each other
# run side by side, SIGNOFF_STEP_J at a time, and each step's own make runs
# serially, as the flow's stages expect. The partition is signed off
# while the top is built on its views. The status ECO (release 1.1) is made
# on the routed top, and the top is signed off and checked as ECO'd. make
# signoff-top signs off the top without the ECO.
SIGNOFF_STEPS   := build/signoff/steps
SIGNOFF_STEP_J  ?= 4
FLOW_MAKE       := $(MAKE) -j1 --no-print-directory -f flow/flow.mk
CHECK_MAKE      := $(MAKE) -j1 --no-print-directory
RUN_STEP        := scripts/run_step.sh $(SIGNOFF_STEPS)
ECO_RESULTS     := build/flow/vcat_top/results/ihp-sg13g2/vcat_top/eco
FINAL_NETLISTS  := --port $(PORT_RESULTS)/6_final.v --top $(ECO_RESULTS)/6_final.v
ECO_CHECKS      := STOP_RESTART_TOP=$(ECO_RESULTS)/6_final.v FLAT_TOP_NETLIST=$(ECO_RESULTS)/6_final.v \
                   FLAT_TOP_SPEF=$(ECO_RESULTS)/6_final.spef SCAN_SHIFT_OPTIONS="--top-db $(ECO_RESULTS)/6_final.odb"
STEP_NAMES      := flow-port flow-top flow-eco eco-unit signoff-port release-port signoff-top-eco release-top-eco \
                   port-check top-check four-state scan-shift stop-restart flat-timing strict-antenna port-measure top-measure

.PHONY: signoff $(addprefix step-,$(STEP_NAMES))

signoff:
	@rm -rf $(SIGNOFF_STEPS)
	-$(MAKE) --no-print-directory -j $(SIGNOFF_STEP_J) $(addprefix step-,$(STEP_NAMES))
	$(PYTHON) scripts/step_summary.py $(SIGNOFF_STEPS) $(STEP_NAMES)

# Flow steps
step-flow-port:
	$(RUN_STEP) flow-port       -                             $(FLOW_MAKE) port-gds port-views

step-flow-top: step-flow-port
	$(RUN_STEP) flow-top        -                             $(FLOW_MAKE) top-gds

step-flow-eco: step-flow-top
	$(RUN_STEP) flow-eco        -                             $(FLOW_MAKE) eco-gds

step-eco-unit:
	$(RUN_STEP) eco-unit        '^STATUS-UNIT PASS'           $(CHECK_MAKE) eco-unit

# Sign-off with --record, and beside it the release bars. A release run
# compares its figures with runs/signoff.csv as committed, so a layout whose
# figures moved is recorded and the file committed before its release steps
# can pass. Each of the top's runs takes about two hours, most of it DRC and
# mutants, so they run side by side rather than one after the other.
step-signoff-port: step-flow-port
	$(RUN_STEP) signoff-port    '^SIGNOFF PASS vcat_port'     signoff run signoff/vcat_port.toml --record -j $(SIGNOFF_J)

step-release-port: step-flow-port
	$(RUN_STEP) release-port    '^SIGNOFF PASS vcat_port'     signoff run signoff/vcat_port.toml --release -j $(SIGNOFF_J) \
	  --out build/signoff/release_vcat_port

# The top's LVS and levels checks read the partition's run of the same GDS
step-signoff-top-eco: step-flow-eco step-signoff-port
	$(RUN_STEP) signoff-top-eco '^SIGNOFF PASS vcat_top_eco'  signoff run signoff/vcat_top_eco.toml --record -j $(SIGNOFF_J)

step-release-top-eco: step-flow-eco step-signoff-port
	$(RUN_STEP) release-top-eco '^SIGNOFF PASS vcat_top_eco'  signoff run signoff/vcat_top_eco.toml --release -j $(SIGNOFF_J) \
	  --out build/signoff/release_vcat_top_eco

# Own checks
step-port-check: step-flow-port
	$(RUN_STEP) port-check      -                             $(FLOW_MAKE) port-check

step-top-check: step-flow-top
	$(RUN_STEP) top-check       -                             $(FLOW_MAKE) top-check

step-four-state: step-flow-eco
	$(RUN_STEP) four-state      '^FOUR-STATE PASS'            $(CHECK_MAKE) four-state FOUR_STATE_NETLISTS="$(FINAL_NETLISTS)"

step-scan-shift: step-flow-eco
	$(RUN_STEP) scan-shift      '^SCAN-SHIFT PASS'            $(CHECK_MAKE) scan-shift $(ECO_CHECKS)

step-stop-restart: step-flow-eco
	$(RUN_STEP) stop-restart    '^STOP-RESTART PASS'          $(CHECK_MAKE) stop-restart $(ECO_CHECKS)

step-flat-timing: step-flow-eco
	$(RUN_STEP) flat-timing     '^FLAT-TIMING PASS'           $(CHECK_MAKE) flat-timing $(ECO_CHECKS)

step-strict-antenna: step-flow-eco
	$(RUN_STEP) strict-antenna  '^STRICT-ANTENNA PASS'        $(CHECK_MAKE) strict-antenna

step-port-measure: step-flow-port
	$(RUN_STEP) port-measure    -                             $(FLOW_MAKE) port-measure

step-top-measure: step-flow-eco
	$(RUN_STEP) top-measure     -                             $(FLOW_MAKE) eco-measure

.PHONY: release-netlists release-netlists-cases

# Release 1.0's final netlists against those that were signed off. Release
# 1.2 changed the partition's RTL, so this runs only at the commits of
# releases 1.0 and 1.1 and is no step of make signoff.
RELEASE_NETLISTS := signoff/release_1.0_netlists.md5
RELEASE_PORT     := build/flow/vcat_port/results/ihp-sg13g2/vcat_port/base/6_final.v

release-netlists:
	@md5sum --quiet -c $(RELEASE_NETLISTS) && echo "RELEASE-NETLISTS PASS release 1.0's netlists are those signed off" \
	  || { echo "RELEASE-NETLISTS FAIL a netlist differs from $(RELEASE_NETLISTS)"; exit 1; }

# A netlist with one cell name changed must fail
release-netlists-cases:
	@rm -rf build/checks/release_case && mkdir -p build/checks/release_case
	@sed '0,/sg13g2_buf_1/s//sg13g2_buf_2/' $(RELEASE_PORT) > build/checks/release_case/6_final.v
	@sed 's|$(RELEASE_PORT)|build/checks/release_case/6_final.v|' $(RELEASE_NETLISTS) > build/checks/release_case/case.md5
	@if $(MAKE) --no-print-directory release-netlists RELEASE_NETLISTS=build/checks/release_case/case.md5 \
	     > build/checks/release_case/case.log 2>&1; then \
	  echo "RELEASE-NETLISTS CASE FAIL a changed netlist passed"; exit 1; \
	fi
	@grep -m 1 "RELEASE-NETLISTS FAIL" build/checks/release_case/case.log
	@echo "RELEASE-NETLISTS CASE PASS a changed netlist fails"

.PHONY: signoff-summary-cases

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
	grep -q "^STEPS FAIL 1 of 15: stop-restart$$" $(STEP_CASE_DIR)/all.log \
	  || { echo "STEPS CASE FAIL one_fail failed for another reason"; exit 1; }; \
	echo "STEPS CASE PASS one_fail failed as expected"

# ----------------------------------------------------------------------------
# Hand-off to chip integration
# ----------------------------------------------------------------------------
# HANDOFF_ROOT is the build folder that holds flow/ and signoff/. Another
# build is handed off with make handoff-views HANDOFF_ROOT=DIR, which runs no
# flow stage, and a top from another results folder with HANDOFF_TOP_RESULTS.
# The platform has one set of extraction rules, nominal, for every corner.
# Sign-off scales their capacitance by 1.12 at the slow corner and 0.88 at the
# fast one, and so does the hand-off.
HANDOFF_ROOT        ?= build
HANDOFF_TOP_RESULTS ?= $(HANDOFF_ROOT)/flow/vcat_top/results/ihp-sg13g2/vcat_top/base
HANDOFF_OUT         ?= build/handoff
HANDOFF_LOGS        ?= build/handoff_logs
HANDOFF_CHECK       ?= build/handoff_check
HANDOFF_RUN         ?=
HANDOFF_REPORTS     ?= --report vcat_port=$(HANDOFF_ROOT)/signoff/vcat_port/report.json \
                       --report vcat_top=$(HANDOFF_ROOT)/signoff/vcat_top/report.json
HANDOFF_RCX_SLOW    ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
HANDOFF_RCX_FAST    ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
HANDOFF_CAP_SLOW    ?= 1.12
HANDOFF_CAP_FAST    ?= 0.88

.PHONY: handoff-eco handoff-views handoff-cases handoff-check handoff-check-cases handoff-model-table

handoff: port-gds port-views top-gds
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-check

handoff-views:
	@test -n "$(HANDOFF_RUN)" || { echo "HANDOFF FAIL no run name, give HANDOFF_RUN=NAME"; exit 1; }
	VCAT_TOP_RESULTS=$(HANDOFF_TOP_RESULTS) \
	  VCAT_RCX_SLOW=$(HANDOFF_RCX_SLOW) VCAT_RCX_FAST=$(HANDOFF_RCX_FAST) \
	  VCAT_CAP_SLOW=$(HANDOFF_CAP_SLOW) VCAT_CAP_FAST=$(HANDOFF_CAP_FAST) \
	  flow/scripts/handoff.sh $(HANDOFF_ROOT) $(HANDOFF_OUT) $(HANDOFF_LOGS)
	$(PYTHON) scripts/handoff_manifest.py --root $(HANDOFF_ROOT) --out $(HANDOFF_OUT) --logs $(HANDOFF_LOGS) \
	  --run "$(HANDOFF_RUN)" $(HANDOFF_REPORTS)

# Release 1.1: the partition of release 1.0 and the ECO'd top, each compared
# with its own sign-off report
handoff-eco:
	$(MAKE) --no-print-directory handoff-views \
	  HANDOFF_TOP_RESULTS=$(HANDOFF_ROOT)/flow/vcat_top/results/ihp-sg13g2/vcat_top/eco \
	  HANDOFF_REPORTS="--report vcat_port=$(HANDOFF_ROOT)/signoff/vcat_port/report.json \
	                   --report vcat_top=$(HANDOFF_ROOT)/signoff/vcat_top_eco/report.json"
	$(MAKE) --no-print-directory handoff-check

# Each bad folder must fail on the line that names its view
HANDOFF_CASES := empty:spef/vcat_top_fast.spef missing:lib/vcat_port_fast.lib missing:lib/vcat_top_slow.lib \
                 unresolved:sdc/vcat_top_func_slow.sdc unscaled:spef/vcat_port_slow.spef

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

# ----------------------------------------------------------------------------
# Hand-off views in bare sta sessions
# ----------------------------------------------------------------------------
# Each level, mode and corner is timed from the hand-off folder and the
# kit's Liberty alone. The model table sets the top's Liberty model beside
# the flat netlists of both levels.
handoff-check:
	scripts/handoff_check.sh --handoff $(HANDOFF_OUT) --out $(HANDOFF_CHECK)/run

handoff-model-table:
	$(PYTHON) scripts/handoff_model_table.py --handoff $(HANDOFF_OUT) --out $(HANDOFF_CHECK)/model_table

# Each bad input must fail its session, on the line that names its fault
HANDOFF_CHECK_CASES := drop_clock:sdc/vcat_top_func_slow.sdc:unconstrained.endpoints \
                       rename_net:spef/vcat_top_slow.spef:parasitics:.*not.found

handoff-check-cases:
	@for entry in $(HANDOFF_CHECK_CASES); do \
	  mode=$${entry%%:*}; rest=$${entry#*:}; view=$${rest%%:*}; expected=$${rest#*:}; \
	  case=$(HANDOFF_CHECK)/cases/$$mode; \
	  $(PYTHON) tests/cases/handoff_break.py --mode $$mode --view $$view $(HANDOFF_OUT) $$case/handoff \
	    || exit 1; \
	  if scripts/handoff_check.sh --handoff $$case/handoff --out $$case/run --levels vcat_top --modes func \
	       --corners slow > $$case.log 2>&1; then \
	    echo "HANDOFF-CHECK CASE FAIL $$mode passed, see $$case.log"; exit 1; \
	  fi; \
	  grep -m 1 -E "HANDOFF-CHECK FAIL .*$$expected" $$case.log \
	    || { echo "HANDOFF-CHECK CASE FAIL $$mode failed for another reason, see $$case.log"; exit 1; }; \
	done
	@echo "HANDOFF-CHECK CASE PASS every bad input failed its session"

clean:
	rm -rf build/signoff build/flow build/handoff build/handoff_logs build/handoff_cases build/handoff_check
