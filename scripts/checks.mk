# ==============================================================================
# checks.mk : four-state, scan shift and strict antenna checks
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

# ------------------------------------------------------------------------------
# Antennas of the top's GDS with the partitions and SRAMs inside
# ------------------------------------------------------------------------------
# check_antennas reads a macro only through its LEF, so the routed GDS is
# read again by the kit's antenna deck, with a driver or diode counted from
# the layer that joins it.
.PHONY: strict-antenna strict-antenna-cases
STRICT_ANTENNA_GDS ?= build/flow/vcat_top/results/ihp-sg13g2/vcat_top/eco/6_final.gds
STRICT_ANTENNA_TOP ?= vcat_top

strict-antenna:
	$(PYTHON) scripts/strict_antenna.py --gds $(STRICT_ANTENNA_GDS) --top $(STRICT_ANTENNA_TOP) \
	  --out $(CHECKS_BUILD)/strict_antenna/$(STRICT_ANTENNA_TOP)

# A gate on a long wire must fail, with no diode and with one that only
# Metal3 joins, and pass with a diode on Metal1. A gate whose metal ratio is
# under 200 must fail on a via ratio of 21.1 against 20: the allowance up to
# 220 covers the metal rule alone.
STRICT_ANTENNA_CASES := $(CHECKS_BUILD)/strict_antenna/cases
STRICT_ANTENNA_BAD   := bad:Ant.b_Metal2:464.0:200 late:Ant.b_Metal2:464.0:200 via:Ant.d_Via1:21.1:20

strict-antenna-cases:
	@rm -rf $(STRICT_ANTENNA_CASES) && mkdir -p $(STRICT_ANTENNA_CASES)
	@$(PYTHON) tests/cases/antenna_gate.py $(STRICT_ANTENNA_CASES)
	@for case in $(STRICT_ANTENNA_BAD); do \
	  IFS=: read -r name rule ratio limit <<< "$$case"; \
	  if $(PYTHON) scripts/strict_antenna.py --gds $(STRICT_ANTENNA_CASES)/antenna_$$name.gds --top antenna_case \
	       --out $(STRICT_ANTENNA_CASES)/$$name > $(STRICT_ANTENNA_CASES)/$$name.log 2>&1; then \
	    echo "STRICT-ANTENNA CASE FAIL antenna_$$name passed"; exit 1; \
	  fi; \
	  grep -m 1 "STRICT-ANTENNA ERROR $$rule .* ratio $$ratio limit $$limit over" $(STRICT_ANTENNA_CASES)/$$name.log \
	    || { echo "STRICT-ANTENNA CASE FAIL antenna_$$name failed for another reason"; exit 1; }; \
	done
	@$(PYTHON) scripts/strict_antenna.py --gds $(STRICT_ANTENNA_CASES)/antenna_good.gds --top antenna_case \
	  --out $(STRICT_ANTENNA_CASES)/good > $(STRICT_ANTENNA_CASES)/good.log 2>&1 \
	  || { cat $(STRICT_ANTENNA_CASES)/good.log; echo "STRICT-ANTENNA CASE FAIL antenna_good failed"; exit 1; }
	@echo "STRICT-ANTENNA CASE PASS a gate fails with no diode, with one that only Metal3 joins and on a via ratio of 21.1 against 20, and passes with a diode on Metal1"
