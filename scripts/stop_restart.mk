# ==============================================================================
# stop_restart.mk : line clock stop and restart runs on the netlists
# ==============================================================================
PYTHON             ?= python3
STOP_RESTART_BUILD := build/checks/stop_restart
STOP_RESTART_PORT  ?= build/flow/vcat_port/results/ihp-sg13g2/vcat_port/base/6_final.v
STOP_RESTART_TOP   ?= build/flow/vcat_top/results/ihp-sg13g2/vcat_top/base/6_final.v
STOP_RESTART_JOBS  ?= 3

STOP_RESTART_CASES := no-detect long-sync fifo-reset plain-gate no-probe own-traffic

.PHONY: stop-restart stop-restart-cases $(addprefix stop-restart-case-,$(STOP_RESTART_CASES))

# ------------------------------------------------------------------------------
# Eight cases, one for each line clock
# ------------------------------------------------------------------------------
stop-restart:
	$(PYTHON) scripts/stop_restart.py --port-netlist $(STOP_RESTART_PORT) --top-netlist $(STOP_RESTART_TOP) \
	  --build-jobs $(STOP_RESTART_JOBS) --out $(STOP_RESTART_BUILD)/final

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# A case passes when the run fails, and fails on the line given
# $(1) case, $(2) clock run, $(3) expected failure
define stop_restart_case
	@mkdir -p $(STOP_RESTART_BUILD)/case_$(1)
	$(PYTHON) tests/cases/stop_restart_$(1).py $(STOP_RESTART_PORT) $(STOP_RESTART_BUILD)/case_$(1)/vcat_port.v
	@if $(PYTHON) scripts/stop_restart.py --port-netlist $(STOP_RESTART_BUILD)/case_$(1)/vcat_port.v \
	     --top-netlist $(STOP_RESTART_TOP) --case $(2) --build-jobs $(STOP_RESTART_JOBS) \
	     --out $(STOP_RESTART_BUILD)/case_$(1) > $(STOP_RESTART_BUILD)/case_$(1).log 2>&1; then \
	  echo "STOP-RESTART CASE FAIL $(1) passed, see $(STOP_RESTART_BUILD)/case_$(1).log"; exit 1; \
	fi
	@grep -m 1 -F "$(3)" $(STOP_RESTART_BUILD)/case_$(1).log \
	  || { echo "STOP-RESTART CASE FAIL $(1) failed for another reason, see $(STOP_RESTART_BUILD)/case_$(1).log"; exit 1; }
	@echo "STOP-RESTART CASE PASS $(1) failed as expected"
endef

stop-restart-cases: $(addprefix stop-restart-case-,$(STOP_RESTART_CASES))

# Receive stop detection tied off in every partition, so the reset is never
# asserted at the synchronizer either
stop-restart-case-no-detect:
	$(call stop_restart_case,no_detect,rx_clk_0,STOP-RESTART   rx_clk_0 detect rx_clk_0 stopped in CLOCK_STATUS within 60 reads: 0)
	@grep -m 1 -F "STOP-RESTART   rx_clk_0 held_reset line reset synchronizer output fell after" \
	    $(STOP_RESTART_BUILD)/case_no_detect.log \
	  || { echo "STOP-RESTART CASE FAIL no_detect passed held_reset, see $(STOP_RESTART_BUILD)/case_no_detect.log"; exit 1; }

# Twelve stages added to the transmit line reset synchronizer, which move the
# release of tx_clk_0 from 6 to 18 own cycles
stop-restart-case-long-sync:
	$(call stop_restart_case,long_sync,tx_clk_0,STOP-RESTART   tx_clk_0 release_limit line reset synchronizer released on restarted gated tx_clk_0 edge)

# Receive FIFO write pointer bit 0 set to 1 by every receive reset
stop-restart-case-fifo-reset:
	$(call stop_restart_case,fifo_reset,rx_clk_0,STOP-RESTART   rx_clk_0 fifo_empty_release FIFO Gray pointers at the release)

# Transmit clock gates replaced by a plain AND
stop-restart-case-plain-gate:
	$(call stop_restart_case,plain_gate,tx_clk_0,STOP-RESTART   tx_clk_0 gated_phases gated tx_clk_0 at the flops)

# Line reset synchronizers renamed, so no probe is found
stop-restart-case-no-probe:
	$(call stop_restart_case,no_probe,rx_clk_0,STOP-RESTART FAIL: no flop matches u_clock_monitor)

# The unedited netlist with the receive port judged at the budget, where it
# cannot track again
STOP_RESTART_OWN := $(STOP_RESTART_BUILD)/case_own_traffic

stop-restart-case-own-traffic:
	@mkdir -p $(STOP_RESTART_OWN)
	@if $(PYTHON) scripts/stop_restart.py --port-netlist $(STOP_RESTART_PORT) --top-netlist $(STOP_RESTART_TOP) \
	     --case rx_clk_0 --run-cycles 50000 --build-jobs $(STOP_RESTART_JOBS) --out $(STOP_RESTART_OWN) \
	     > $(STOP_RESTART_OWN).log 2>&1; then \
	  echo "STOP-RESTART CASE FAIL own_traffic passed, see $(STOP_RESTART_OWN).log"; exit 1; \
	fi
	@grep -m 1 -F "STOP-RESTART   rx_clk_0 own_traffic every AU-4 of port 0 acquired anew and tracked within the run: 0" \
	    $(STOP_RESTART_OWN).log \
	  || { echo "STOP-RESTART CASE FAIL own_traffic failed for another reason, see $(STOP_RESTART_OWN).log"; exit 1; }
	@echo "STOP-RESTART CASE PASS own_traffic failed as expected"
