# ==============================================================================
# checks.mk : four-state reset and scan shift simulations
# ==============================================================================
PYTHON       ?= python3
CHECKS_BUILD := build/checks

.PHONY: four-state four-state-cases scan-shift scan-shift-cases floorplan-check-cases

# ------------------------------------------------------------------------------
# Four-state reset simulation
# ------------------------------------------------------------------------------
# RTL by default. FOUR_STATE_NETLISTS="--port PORT.v --top TOP.v" takes gate
# netlists of either level or both.
FOUR_STATE_NETLISTS ?=

four-state:
	$(PYTHON) scripts/four_state.py $(FOUR_STATE_NETLISTS) --out $(CHECKS_BUILD)/four_state/run

# Each bad input must fail, on the line that names its fault
FOUR_STATE_CASES := tx_par_no_reset:p0_tx_par.is.x core_run_no_reset:u_port0.rx_core_rst_n.is.x

four-state-cases:
	@for entry in $(FOUR_STATE_CASES); do \
	  name=$${entry%%:*}; expected=$${entry#*:}; \
	  log=$(CHECKS_BUILD)/four_state/case_$$name.log; \
	  mkdir -p $(CHECKS_BUILD)/four_state; \
	  if $(PYTHON) scripts/four_state.py --patch tests/cases/four_state_$$name.patch \
	       --out $(CHECKS_BUILD)/four_state/case_$$name > $$log 2>&1; then \
	    echo "FOUR-STATE CASE FAIL $$name passed, see $$log"; exit 1; \
	  fi; \
	  grep -m 1 "FOUR-STATE FAIL .*$$expected" $$log \
	    || { echo "FOUR-STATE CASE FAIL $$name failed for another reason, see $$log"; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# Scan shift of the final netlists
# ------------------------------------------------------------------------------
# The top run shifts the top's chains and those of the four partitions.
# SCAN_SHIFT_OPTIONS="--level vcat_port" runs the partition alone.
SCAN_SHIFT_OPTIONS ?=
SCAN_PORT_NETLIST  := $(CHECKS_BUILD)/scan_shift/final/vcat_port.v

scan-shift:
	$(PYTHON) scripts/scan_shift.py $(SCAN_SHIFT_OPTIONS) --out $(CHECKS_BUILD)/scan_shift/final

$(SCAN_PORT_NETLIST):
	@echo "SCAN-SHIFT no partition netlist in $(SCAN_PORT_NETLIST), run make scan-shift first"; exit 1

SCAN_SHIFT_CASES := cut:scan_out.2.*no.pattern.comes.out enable:scan_out.2.*bits.differ.after swap:scan_out.2.*carries.the.pattern.of.scan_in.3

scan-shift-cases: $(SCAN_PORT_NETLIST)
	@for entry in $(SCAN_SHIFT_CASES); do \
	  mode=$${entry%%:*}; expected=$${entry#*:}; \
	  case=$(CHECKS_BUILD)/scan_shift/case_$$mode; \
	  mkdir -p $$case; \
	  $(PYTHON) tests/cases/scan_break.py --mode $$mode $(SCAN_PORT_NETLIST) $$case/vcat_port_$$mode.v || exit 1; \
	  if $(PYTHON) scripts/scan_shift.py --level vcat_port --port-netlist $$case/vcat_port_$$mode.v \
	       --out $$case > $$case.log 2>&1; then \
	    echo "SCAN-SHIFT CASE FAIL $$mode passed, see $$case.log"; exit 1; \
	  fi; \
	  grep -m 1 "SCAN-SHIFT FAIL chain $$expected" $$case.log \
	    || { echo "SCAN-SHIFT CASE FAIL $$mode failed for another reason, see $$case.log"; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# Floorplan check on run 28's outline
# ------------------------------------------------------------------------------
# Figures of run 28's routed levels: the partition must fail on utilization
# (54.28%) and the top on its aspect ratio (1.63:1)
FLOORPLAN_CASES := port:utilization..54.28% top:die.aspect.ratio..1.626:1

floorplan-check-cases:
	@mkdir -p $(CHECKS_BUILD)/floorplan
	@for entry in $(FLOORPLAN_CASES); do \
	  level=$${entry%%:*}; expected=$${entry#*:}; \
	  log=$(CHECKS_BUILD)/floorplan/case_run28_$$level.log; \
	  if $(PYTHON) scripts/check_floorplan.py --level vcat_$$level --stage routed \
	       --figures tests/cases/check_floorplan_run28_$$level.json > $$log 2>&1; then \
	    echo "FLOORPLAN CASE FAIL run28_$$level passed, see $$log"; exit 1; \
	  fi; \
	  grep -m 1 "^FAIL $$expected" $$log \
	    || { echo "FLOORPLAN CASE FAIL run28_$$level failed for another reason, see $$log"; exit 1; }; \
	done
	@echo "FLOORPLAN CASE PASS run 28's outline fails"
