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
# Sign-off of both levels, partition first
# ----------------------------------------------------------------------------
signoff-port:
	$(MAKE) -f flow/flow.mk port-gds port-views
	signoff run signoff/vcat_port.toml -j $(SIGNOFF_J)

signoff-top: signoff-port
	$(MAKE) -f flow/flow.mk top-gds
	signoff run signoff/vcat_top.toml -j $(SIGNOFF_J)

signoff: signoff-top

clean:
	rm -rf build/signoff build/flow
