# ==============================================================================
# flat_timing.mk : flat timing of the top with its four partitions
# ==============================================================================
SHELL          := /bin/bash
PYTHON         ?= python3
FLAT_BUILD     := build/checks/flat_timing
FLAT_STANDIN   := $(FLAT_BUILD)/standin
FLAT_TOP_BASE  := build/flow/vcat_top/results/ihp-sg13g2/vcat_top/base
FLAT_PORT_BASE := build/flow/vcat_port/results/ihp-sg13g2/vcat_port/base

.PHONY: flat-timing flat-timing-standin flat-timing-cases

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# The final netlists and SPEFs of both levels by default. FLAT_INPUTS=standin
# takes the top netlist written from its clock tree database, with estimated
# wires, and the saved partition files (make flat-timing-standin). The
# stand-in has no extracted top SPEF, so that run always fails on it.
FLAT_INPUTS ?= final
ifeq ($(FLAT_INPUTS),standin)
FLAT_TOP_NETLIST  ?= $(FLAT_STANDIN)/vcat_top_4_cts.v
FLAT_TOP_SPEF     ?= $(FLAT_STANDIN)/vcat_top_4_cts.spef
FLAT_TOP_ESTIMATE ?= $(FLAT_STANDIN)/vcat_top_4_cts_estimate.spef
FLAT_PORT_NETLIST ?= $(FLAT_STANDIN)/6_final.v
FLAT_PORT_SPEF    ?= $(FLAT_STANDIN)/6_final.spef
endif
FLAT_TOP_NETLIST  ?= $(FLAT_TOP_BASE)/6_final.v
FLAT_TOP_SPEF     ?= $(FLAT_TOP_BASE)/6_final.spef
FLAT_TOP_ESTIMATE ?=
FLAT_PORT_NETLIST ?= $(FLAT_PORT_BASE)/6_final.v
FLAT_PORT_SPEF    ?= $(FLAT_PORT_BASE)/6_final.spef

FLAT_TOP_INPUTS := --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
                   $(if $(FLAT_TOP_ESTIMATE),--top-estimate $(FLAT_TOP_ESTIMATE))

# Capacitance of each corner scaled as in the hand-off
FLAT_CAP_SCALE = $(if $(HANDOFF_CAP_SLOW),--cap-slow $(HANDOFF_CAP_SLOW)) \
                 $(if $(HANDOFF_CAP_FAST),--cap-fast $(HANDOFF_CAP_FAST))

# ------------------------------------------------------------------------------
# Both modes at the slow and fast corners
# ------------------------------------------------------------------------------
flat-timing:
	scripts/flat_timing.sh $(FLAT_TOP_INPUTS) $(FLAT_CAP_SCALE) \
	  --port-netlist $(FLAT_PORT_NETLIST) --port-spef $(FLAT_PORT_SPEF) --out $(FLAT_BUILD)/timing_$(FLAT_INPUTS)

flat-timing-standin:
	scripts/flat_timing.sh --standin $(FLAT_STANDIN)

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# Each case must fail in its first session, on the line that names its fault.
# slow_pin raises the wire into one rx_clk register's clock pin to 400 kohm
# (about 1 ns later), and slow_root the wire from the partition's tx_clk pin
# to 20 kohm (about 1.8 ns later at every tx_clk sink).
FLAT_CASES := cut_spef:parasitics:.[0-9]+.loaded.drivers.in.u_port0.unannotated \
              rename_module:partition.netlist.*defines.no.module.vcat_port \
              cut_clock:insertion:.no.register.clock.pin.of.tx_clk_0.has.an.arrival \
              slow_pin:clock.tree:.rx_clk_0.skew.[0-9.]+.ns.over \
              slow_root:clock.tree:.tx_clk_0.insertion.[0-9.]+.ns.over

flat-timing-cases:
	@for entry in $(FLAT_CASES); do \
	  name=$${entry%%:*}; expected=$${entry#*:}; \
	  case=$(FLAT_BUILD)/cases/$$name; \
	  mkdir -p $$case; \
	  netlist=$(FLAT_PORT_NETLIST); spef=$(FLAT_PORT_SPEF); \
	  if [ $$name = cut_spef ]; then \
	    spef=$$case/vcat_port_cut.spef; \
	    $(PYTHON) tests/cases/flat_timing_cut_spef.py $(FLAT_PORT_SPEF) $$spef || exit 1; \
	  elif [ $$name = slow_pin ]; then \
	    spef=$$case/vcat_port_slow_pin.spef; \
	    $(PYTHON) tests/cases/flat_timing_slow_clock.py --clock rx_clk --place pin --ohms 400000 \
	      $(FLAT_PORT_NETLIST) $(FLAT_PORT_SPEF) $$spef || exit 1; \
	  elif [ $$name = slow_root ]; then \
	    spef=$$case/vcat_port_slow_root.spef; \
	    $(PYTHON) tests/cases/flat_timing_slow_clock.py --clock tx_clk --place root --ohms 20000 \
	      $(FLAT_PORT_NETLIST) $(FLAT_PORT_SPEF) $$spef || exit 1; \
	  elif [ $$name = cut_clock ]; then \
	    netlist=$$case/vcat_port_cut_clock.v; spef=$$case/vcat_port_cut_clock.spef; \
	    $(PYTHON) tests/cases/flat_timing_cut_clock.py $(FLAT_PORT_NETLIST) $$netlist \
	      $(FLAT_PORT_SPEF) $$spef || exit 1; \
	  else \
	    netlist=$$case/vcat_port_renamed.v; \
	    $(PYTHON) tests/cases/flat_timing_rename_module.py $(FLAT_PORT_NETLIST) $$netlist || exit 1; \
	  fi; \
	  if scripts/flat_timing.sh $(FLAT_TOP_INPUTS) $(FLAT_CAP_SCALE) --port-netlist $$netlist --port-spef $$spef \
	       --modes func --corners slow --out $$case > $$case.log 2>&1; then \
	    echo "FLAT-TIMING CASE FAIL $$name passed, see $$case.log"; exit 1; \
	  fi; \
	  grep -m 1 -E "FLAT-TIMING FAIL .*$$expected" $$case.log \
	    || { echo "FLAT-TIMING CASE FAIL $$name failed for another reason, see $$case.log"; exit 1; }; \
	done
