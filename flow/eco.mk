# ==============================================================================
# eco.mk : release 1.1 status ECO on the routed top
# ==============================================================================
# Included by flow.mk. Release 1.0's stages stay as they are, so its databases
# rebuild unchanged. The patch is applied to a copy of the sources, the copy
# is synthesized into a variant of its own for the equivalence proof, and the
# ECO script edits the routed top of release 1.0 in that variant's folder.

ECO_PATCH   := eco/status_clear_on_read.patch
ECO_SOURCES := build/eco/src
ECO_STAMPS  := $(TOP_WORK)/stamps/eco
ECO_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/vcat_top/eco
ECO_RTL     := $(call design_files,eco/design.json)
ECO_BENCH   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ECO_ORFS    := env VCAT_RTL_FILES="$(ECO_RTL)" \
               $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=eco

.PHONY: eco-sources eco-synth eco-edit eco-final eco-gds eco-measure

# ------------------------------------------------------------------------------
# Patched copy of the RTL and bench
# ------------------------------------------------------------------------------
eco-sources:
	$(STAGE) $(ECO_STAMPS)/sources.stamp $(ECO_PATCH) $(TOP_RTL) $(ECO_BENCH) scripts/eco_sources.sh -- \
	  scripts/eco_sources.sh $(ECO_PATCH) $(ECO_SOURCES)

# ------------------------------------------------------------------------------
# Synthesis of the patched top, the reference of the equivalence proof
# ------------------------------------------------------------------------------
eco-synth: eco-sources flow-libs port-views
	$(STAGE) $(ECO_STAMPS)/synth.stamp $(ECO_STAMPS)/sources.stamp $(FLOW_BUILD)/lib/views.stamp \
	  $(PORT_STAMPS)/views.stamp $(TOP_SETTINGS) -- \
	  $(ECO_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# ------------------------------------------------------------------------------
# Netlist edit, placement and route of the changed nets on the routed top
# ------------------------------------------------------------------------------
ECO_SCRIPTS := $(FLOW_SCRIPTS)/eco_status.sh $(FLOW_SCRIPTS)/eco_status_edit.py \
               $(FLOW_SCRIPTS)/eco_scratch_route.py $(FLOW_SCRIPTS)/eco_splice.py $(FLOW_SCRIPTS)/eco_assemble.py $(FLOW_SCRIPTS)/eco_expand_nets.py \
               $(FLOW_SCRIPTS)/eco_place.py $(FLOW_SCRIPTS)/eco_antenna_edit.py

eco-edit: top-final eco-synth
	$(STAGE) $(ECO_STAMPS)/edit.stamp $(TOP_STAMPS)/final.stamp $(ECO_STAMPS)/synth.stamp $(ECO_SCRIPTS) -- \
	  env MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  $(FLOW_SCRIPTS)/eco_status.sh $(TOP_RESULTS) $(ECO_RESULTS) $(TOP_WORK)/eco_work

# ------------------------------------------------------------------------------
# Final database, extraction and GDS of the ECO'd top
# ------------------------------------------------------------------------------
# The SDC is release 1.0's, which the ECO leaves as it is.
eco-final: eco-edit
	$(STAGE) $(ECO_STAMPS)/final.stamp $(ECO_STAMPS)/edit.stamp -- \
	  $(ECO_ORFS) do-6_report

eco-gds: eco-final port-gds
	$(STAGE) $(ECO_STAMPS)/gds.stamp $(ECO_STAMPS)/final.stamp $(PORT_STAMPS)/gds.stamp -- \
	  $(ECO_ORFS) do-gds

# ------------------------------------------------------------------------------
# Clock tree and floorplan figures of the ECO'd top
# ------------------------------------------------------------------------------
# The STATUS_CONTROL flop is the one flop without a scan input: a place in a
# chain would shift every later flop of that chain by one (integration notes,
# section 9.2).
eco-measure: eco-final
	$(STAGE) $(ECO_STAMPS)/measure.stamp $(ECO_STAMPS)/final.stamp \
	  scripts/check_floorplan.py scripts/clock_tree.tcl $(FLOW_SCRIPTS)/measure_level.sh -- \
	  env VCAT_GENERATED=$(TOP_WORK)/generated VCAT_ALLOW_PLAIN_FLOPS='u_regport.clear_on_read*' \
	  $(FLOW_SCRIPTS)/measure_level.sh vcat_top $(ECO_RESULTS) $(TOP_WORK)/eco_measure $(TOP_CONFIG) \
	    constraints/vcat_top_func.sdc "$(TOP_SLOW_LIBS)" "$(TOP_FAST_LIBS)"
