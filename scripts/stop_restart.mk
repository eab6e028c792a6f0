# ==============================================================================
# stop_restart.mk : line clock stop and restart runs on the netlists
# ==============================================================================
PYTHON             ?= python3
STOP_RESTART_BUILD := build/checks/stop_restart
STOP_RESTART_PORT  ?= build/flow/vcat_port/results/ihp-sg13g2/vcat_port/base/6_final.v
STOP_RESTART_TOP   ?= build/flow/vcat_top/results/ihp-sg13g2/vcat_top/base/6_final.v

.PHONY: stop-restart stop-restart-cases

# ------------------------------------------------------------------------------
# Eight cases, one for each line clock
# ------------------------------------------------------------------------------
stop-restart:
	$(PYTHON) scripts/stop_restart.py --port-netlist $(STOP_RESTART_PORT) --top-netlist $(STOP_RESTART_TOP) \
	  --out $(STOP_RESTART_BUILD)/final

# ------------------------------------------------------------------------------
# Bad input: receive stop detection tied off in every partition
# ------------------------------------------------------------------------------
# rx_clk_0 must then fail on its detection, and on nothing else first
STOP_RESTART_CASE := $(STOP_RESTART_BUILD)/case_no_detect

stop-restart-cases:
	@mkdir -p $(STOP_RESTART_CASE)
	$(PYTHON) tests/cases/stop_restart_no_detect.py $(STOP_RESTART_PORT) $(STOP_RESTART_CASE)/vcat_port.v
	@if $(PYTHON) scripts/stop_restart.py --port-netlist $(STOP_RESTART_CASE)/vcat_port.v \
	     --top-netlist $(STOP_RESTART_TOP) --case rx_clk_0 --out $(STOP_RESTART_CASE) \
	     > $(STOP_RESTART_CASE).log 2>&1; then \
	  echo "STOP-RESTART CASE FAIL no_detect passed, see $(STOP_RESTART_CASE).log"; exit 1; \
	fi
	@grep -m 1 "STOP-RESTART   rx_clk_0 detect rx_clk_0 stopped in CLOCK_STATUS within 60 reads: 0" \
	    $(STOP_RESTART_CASE).log \
	  || { echo "STOP-RESTART CASE FAIL no_detect failed for another reason, see $(STOP_RESTART_CASE).log"; exit 1; }
	@echo "STOP-RESTART CASE PASS no_detect failed as expected"
