# ==============================================================================
# flow.mk : physical flow stages of the partition and the top
# ==============================================================================
# Each stage runs through stage.sh, which reruns it only when the content of
# its inputs or its command changed. The thread count travels in NUM_CORES,
# outside the command, so that it reruns nothing.

FLOW_CORES     ?= 8
FLOW_BUILD     := $(CURDIR)/build/flow
FLOW_SCRIPTS   := flow/scripts
STAGE          := $(FLOW_SCRIPTS)/stage.sh
ORFS           := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
OPENROAD_PY    := openroad -no_splash -exit -python
OPENROAD_TCL   := $(FLOW_SCRIPTS)/openroad.sh

export NUM_CORES := $(FLOW_CORES)

export TMPDIR  ?= /tmp
export VCAT_ROOT := $(CURDIR)

# RTL of each level, as its design file lists it
design_files = $(abspath $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
PORT_RTL ?= $(call design_files,designs/vcat_port.json)
TOP_RTL  ?= $(call design_files,design.json)

# Both levels to GDS, then their measurements. The default goal when this
# file is run alone.
.PHONY: flow-all
flow-all: port-gds top-gds port-measure top-measure

# ==============================================================================
# SRAM views
# ==============================================================================
SRAM_VIEWS := $(foreach sram,RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist, \
                $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C, \
                  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(sram)_$(corner).lib))

.PHONY: flow-libs
flow-libs:
	$(STAGE) $(FLOW_BUILD)/lib/views.stamp $(SRAM_VIEWS) $(FLOW_SCRIPTS)/sram_liberty.sh -- \
	  $(FLOW_SCRIPTS)/sram_liberty.sh $(FLOW_BUILD)/lib $(SRAM_VIEWS)

# ==============================================================================
# Partition
# ==============================================================================
PORT_WORK     := $(FLOW_BUILD)/vcat_port
PORT_RESULTS  := $(PORT_WORK)/results/ihp-sg13g2/vcat_port/base
PORT_STAMPS   := $(PORT_WORK)/stamps
PORT_CONFIG   := flow/vcat_port/config.mk
PORT_ORFS     := env VCAT_RTL_FILES="$(PORT_RTL)" \
                 $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(PORT_CONFIG) WORK_HOME=$(PORT_WORK)
PORT_SDC      := flow/vcat_port/flow.sdc constraints/vcat_port_func.sdc
PORT_SETTINGS := $(PORT_CONFIG) $(PORT_SDC)
PORT_BACKEND  := flow/vcat_port/backend.mk constraints/vcat_port_func.sdc constraints/vcat_port_shift.sdc
PORT_SLOW_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(FLOW_BUILD)/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
PORT_FAST_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(FLOW_BUILD)/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib

.PHONY: top-eco
.PHONY: port-synth port-floorplan port-pdn port-place port-timing port-cts port-grt \
        port-route port-eco port-final port-gds port-views port-cts-views port-check port-measure

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
port-synth: flow-libs
	$(STAGE) $(PORT_STAMPS)/synth.stamp $(FLOW_BUILD)/lib/views.stamp $(PORT_RTL) $(PORT_SETTINGS) -- \
	  $(PORT_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# ------------------------------------------------------------------------------
# Floorplan, scan replacement, macros, pins and rows
# ------------------------------------------------------------------------------
port-floorplan: port-synth
	$(STAGE) $(PORT_STAMPS)/generate.stamp $(PORT_STAMPS)/synth.stamp \
	  $(FLOW_SCRIPTS)/floorplan.py -- \
	  env VCAT_LEVEL=vcat_port VCAT_DB=$(PORT_RESULTS)/1_synth.odb \
	    VCAT_GENERATED=$(PORT_WORK)/generated $(OPENROAD_PY) $(FLOW_SCRIPTS)/floorplan.py
	$(STAGE) $(PORT_STAMPS)/floorplan.stamp $(PORT_STAMPS)/generate.stamp \
	  $(PORT_SETTINGS) $(FLOW_SCRIPTS)/scan_replace.tcl $(FLOW_SCRIPTS)/make_tracks.tcl \
	  $(FLOW_SCRIPTS)/fastroute.tcl $(FLOW_SCRIPTS)/tapcell.tcl -- \
	  $(PORT_ORFS) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
port-pdn: port-floorplan
	$(STAGE) $(PORT_STAMPS)/pdn.stamp $(PORT_STAMPS)/floorplan.stamp \
	  $(FLOW_SCRIPTS)/pdn_port.tcl -- \
	  $(PORT_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# ------------------------------------------------------------------------------
# Placement, scan stitching after global placement
# ------------------------------------------------------------------------------
port-place: port-pdn
	$(STAGE) $(PORT_STAMPS)/place.stamp $(PORT_STAMPS)/pdn.stamp \
	  $(PORT_SETTINGS) $(FLOW_SCRIPTS)/post_global_place.tcl $(FLOW_SCRIPTS)/synchronizers.tcl \
	  $(FLOW_SCRIPTS)/line_monitors.tcl \
	  $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/global_connect.tcl -- \
	  $(PORT_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	    do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# ------------------------------------------------------------------------------
# Timing at placement, slow corner
# ------------------------------------------------------------------------------
port-timing: port-place
	$(STAGE) $(PORT_STAMPS)/timing.stamp $(PORT_STAMPS)/place.stamp \
	  $(FLOW_SCRIPTS)/report_timing.tcl constraints/vcat_port_func.sdc -- \
	  env VCAT_LEVEL=vcat_port VCAT_DB=$(PORT_RESULTS)/3_place.odb \
	    VCAT_SDC=constraints/vcat_port_func.sdc VCAT_REPORTS=$(PORT_WORK)/timing \
	    VCAT_LIBS="$(PORT_SLOW_LIBS)" \
	  $(OPENROAD_TCL) $(FLOW_SCRIPTS)/report_timing.tcl

# ------------------------------------------------------------------------------
# Clock tree, SRAM clock lead, repair on the built tree
# ------------------------------------------------------------------------------
port-cts: port-place
	$(STAGE) $(PORT_STAMPS)/cts.stamp $(PORT_STAMPS)/place.stamp $(PORT_BACKEND) \
	  $(FLOW_SCRIPTS)/post_cts.tcl $(FLOW_SCRIPTS)/clock_split.tcl $(FLOW_SCRIPTS)/clock_gates.tcl -- \
	  $(PORT_ORFS) do-4_1_cts do-4_cts

# ------------------------------------------------------------------------------
# Global route, repair and antennas
# ------------------------------------------------------------------------------
port-grt: port-cts
	$(STAGE) $(PORT_STAMPS)/grt.stamp $(PORT_STAMPS)/cts.stamp $(FLOW_SCRIPTS)/fastroute.tcl \
	  $(FLOW_SCRIPTS)/port_global_route.tcl $(FLOW_SCRIPTS)/feedthrough_routing.tcl $(FLOW_SCRIPTS)/boundary_antennas.tcl \
	  flow/vcat_port/backend.mk -- \
	  $(PORT_ORFS) do-5_1_grt

# ------------------------------------------------------------------------------
# Detailed route and filler cells
# ------------------------------------------------------------------------------
port-route: port-grt
	$(STAGE) $(PORT_STAMPS)/route.stamp $(PORT_STAMPS)/grt.stamp -- \
	  $(PORT_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ------------------------------------------------------------------------------
# Last repairs on the routed database: fanout, clock slew, port buffers, hold
# and setup, then an incremental route
# ------------------------------------------------------------------------------
# The ECO starts from the router's output (5_3_fillcell.odb) every time and
# writes 5_route.odb, which the final stage reads. The run target's pipe hides
# the exit status, so the script's last act is to write a marker. Hold and
# capacitance are repaired here on the extracted wires, since SRAM data
# paths repaired to 0.04 ns on the global route's estimate came out at down
# to -0.13 ns once routed (trial after run 35). An incremental route stops on wires that begin with an
# extended point at SRAM and port pins (DRT-1010, runs 16 and 28), so the
# ECO takes up every signal wire and routes again from the guides.
port-eco: port-route
	$(STAGE) $(PORT_STAMPS)/eco.stamp $(PORT_STAMPS)/route.stamp $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/clock_split.tcl $(FLOW_SCRIPTS)/boundary_antennas.tcl \
	  $(FLOW_SCRIPTS)/run_eco.sh flow/vcat_port/eco.mk constraints/vcat_port_func.sdc constraints/vcat_port_shift.sdc -- \
	  $(FLOW_SCRIPTS)/run_eco.sh $(PORT_RESULTS) $(PORT_ORFS)

# ------------------------------------------------------------------------------
# Final database, extraction and GDS
# ------------------------------------------------------------------------------
port-final: port-eco
	$(STAGE) $(PORT_STAMPS)/final.stamp $(PORT_STAMPS)/eco.stamp -- \
	  $(PORT_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

port-gds: port-final
	$(STAGE) $(PORT_STAMPS)/gds.stamp $(PORT_STAMPS)/final.stamp -- \
	  $(PORT_ORFS) do-gds

# ------------------------------------------------------------------------------
# Abstract views of the routed partition for the top
# ------------------------------------------------------------------------------
port-views: port-final
	$(STAGE) $(PORT_STAMPS)/views.stamp $(PORT_STAMPS)/final.stamp \
	  $(FLOW_SCRIPTS)/write_views.tcl $(FLOW_SCRIPTS)/port_views.sh constraints/vcat_port_func.sdc -- \
	  $(FLOW_SCRIPTS)/port_views.sh $(PORT_RESULTS)/6_final.odb $(PORT_RESULTS)/6_final.spef $(FLOW_BUILD)/views

# Views of the partition after its clock tree, from which the top is built
# while the partition routes
port-cts-views: port-cts
	$(STAGE) $(PORT_STAMPS)/cts_views.stamp $(PORT_STAMPS)/cts.stamp \
	  $(FLOW_SCRIPTS)/write_views.tcl $(FLOW_SCRIPTS)/port_views.sh constraints/vcat_port_func.sdc -- \
	  env VCAT_TREE_BUILT=1 $(FLOW_SCRIPTS)/port_views.sh $(PORT_RESULTS)/4_cts.odb "" $(FLOW_BUILD)/views_cts

# ------------------------------------------------------------------------------
# Floorplan and scan targets on the placed partition
# ------------------------------------------------------------------------------
port-check: port-place
	$(STAGE) $(PORT_STAMPS)/check.stamp $(PORT_STAMPS)/place.stamp scripts/check_floorplan.py -- \
	  $(FLOW_SCRIPTS)/check_level.sh vcat_port $(PORT_RESULTS)/3_place.odb $(PORT_WORK) $(PORT_CONFIG)

# ------------------------------------------------------------------------------
# Clock tree, utilization and channels of the routed partition
# ------------------------------------------------------------------------------
port-measure: port-final
	$(STAGE) $(PORT_STAMPS)/measure.stamp $(PORT_STAMPS)/final.stamp \
	  scripts/check_floorplan.py scripts/clock_tree.tcl $(FLOW_SCRIPTS)/measure_level.sh -- \
	  $(FLOW_SCRIPTS)/measure_level.sh vcat_port $(PORT_RESULTS) $(PORT_WORK) $(PORT_CONFIG) \
	    constraints/vcat_port_func.sdc "$(PORT_SLOW_LIBS)" "$(PORT_FAST_LIBS)"

# ==============================================================================
# Top
# ==============================================================================
TOP_WORK      := $(FLOW_BUILD)/vcat_top
TOP_RESULTS   := $(TOP_WORK)/results/ihp-sg13g2/vcat_top/base
TOP_STAMPS    := $(TOP_WORK)/stamps
TOP_CONFIG    := flow/vcat_top/config.mk
TOP_ORFS      := env VCAT_RTL_FILES="$(TOP_RTL)" \
                 $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(TOP_WORK)
TOP_SDC       := flow/vcat_top/flow.sdc constraints/vcat_top_func.sdc
TOP_SETTINGS  := $(TOP_CONFIG) $(TOP_SDC)
TOP_BACKEND   := flow/vcat_top/backend.mk flow/vcat_top/repair.sdc flow/vcat_top/repair_shift.sdc constraints/vcat_top_func.sdc \
                 constraints/vcat_top_shift.sdc
TOP_SLOW_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(FLOW_BUILD)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                 $(FLOW_BUILD)/views/vcat_port_slow.lib
TOP_FAST_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(FLOW_BUILD)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
                 $(FLOW_BUILD)/views/vcat_port_fast.lib

.PHONY: top-synth top-floorplan top-pdn top-place top-timing top-cts top-grt top-route \
        top-final top-gds top-check top-measure

# ------------------------------------------------------------------------------
# Synthesis, partitions as the routed partition's views
# ------------------------------------------------------------------------------
# A top built on the views written after the partition's clock tree failed
# sign-off's macro check, whose LEF is the routed partition's (run 26).
top-synth: flow-libs port-views
	$(STAGE) $(TOP_STAMPS)/synth.stamp $(FLOW_BUILD)/lib/views.stamp $(PORT_STAMPS)/views.stamp \
	  $(TOP_RTL) $(TOP_SETTINGS) -- \
	  $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# ------------------------------------------------------------------------------
# Synthesis for the early checks in CI, against views of the placed partition
# so that no routed partition is needed
# ------------------------------------------------------------------------------
.PHONY: ci-top-synth
ci-top-synth: flow-libs
	$(FLOW_SCRIPTS)/port_views.sh $(PORT_RESULTS)/3_place.odb "" $(FLOW_BUILD)/views
	$(TOP_ORFS) VCAT_PARTITION=$(FLOW_BUILD)/views do-yosys-canonicalize do-yosys do-1_synth

# ------------------------------------------------------------------------------
# Floorplan, scan replacement, partitions, SRAM, pins and rows
# ------------------------------------------------------------------------------
top-floorplan: top-synth
	$(STAGE) $(TOP_STAMPS)/generate.stamp $(TOP_STAMPS)/synth.stamp \
	  $(FLOW_SCRIPTS)/floorplan.py -- \
	  env VCAT_LEVEL=vcat_top VCAT_DB=$(TOP_RESULTS)/1_synth.odb \
	    VCAT_GENERATED=$(TOP_WORK)/generated $(OPENROAD_PY) $(FLOW_SCRIPTS)/floorplan.py
	$(STAGE) $(TOP_STAMPS)/floorplan.stamp $(TOP_STAMPS)/generate.stamp \
	  $(TOP_SETTINGS) $(FLOW_SCRIPTS)/scan_replace.tcl $(FLOW_SCRIPTS)/make_tracks.tcl \
	  $(FLOW_SCRIPTS)/fastroute.tcl $(FLOW_SCRIPTS)/tapcell.tcl -- \
	  $(TOP_ORFS) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
top-pdn: top-floorplan
	$(STAGE) $(TOP_STAMPS)/pdn.stamp $(TOP_STAMPS)/floorplan.stamp \
	  $(FLOW_SCRIPTS)/pdn_top.tcl -- \
	  $(TOP_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# ------------------------------------------------------------------------------
# Placement, scan stitching after global placement
# ------------------------------------------------------------------------------
top-place: top-pdn
	$(STAGE) $(TOP_STAMPS)/place.stamp $(TOP_STAMPS)/pdn.stamp \
	  $(TOP_SETTINGS) $(FLOW_SCRIPTS)/post_global_place.tcl $(FLOW_SCRIPTS)/synchronizers.tcl \
	  $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/global_connect.tcl -- \
	  $(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	    do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# ------------------------------------------------------------------------------
# Timing at placement, slow corner
# ------------------------------------------------------------------------------
top-timing: top-place
	$(STAGE) $(TOP_STAMPS)/timing.stamp $(TOP_STAMPS)/place.stamp \
	  $(FLOW_SCRIPTS)/report_timing.tcl constraints/vcat_top_func.sdc -- \
	  env VCAT_LEVEL=vcat_top VCAT_DB=$(TOP_RESULTS)/3_place.odb \
	    VCAT_SDC=constraints/vcat_top_func.sdc VCAT_REPORTS=$(TOP_WORK)/timing \
	    VCAT_LIBS="$(TOP_SLOW_LIBS)" \
	  $(OPENROAD_TCL) $(FLOW_SCRIPTS)/report_timing.tcl

# ------------------------------------------------------------------------------
# Clock tree against the partitions' latency, repair on the built tree
# ------------------------------------------------------------------------------
top-cts: top-place
	$(STAGE) $(TOP_STAMPS)/cts.stamp $(TOP_STAMPS)/place.stamp $(TOP_BACKEND) \
	  $(FLOW_SCRIPTS)/post_cts.tcl $(FLOW_SCRIPTS)/clock_split.tcl $(FLOW_SCRIPTS)/clock_trunk.tcl \
	  $(FLOW_SCRIPTS)/clock_align.tcl $(FLOW_SCRIPTS)/clock_clones.tcl $(FLOW_SCRIPTS)/clock_balance.tcl \
	  $(FLOW_SCRIPTS)/clock_estimate.tcl $(FLOW_SCRIPTS)/fastroute.tcl -- \
	  $(TOP_ORFS) do-4_1_cts do-4_cts

# ------------------------------------------------------------------------------
# Global route, repair and antennas
# ------------------------------------------------------------------------------
top-grt: top-cts
	$(STAGE) $(TOP_STAMPS)/grt.stamp $(TOP_STAMPS)/cts.stamp $(FLOW_SCRIPTS)/fastroute.tcl \
	  $(FLOW_SCRIPTS)/feedthrough_routing.tcl $(FLOW_SCRIPTS)/boundary_antennas.tcl \
	  $(FLOW_SCRIPTS)/top_global_route.tcl $(FLOW_SCRIPTS)/top_route_repair.tcl flow/vcat_top/backend.mk -- \
	  $(TOP_ORFS) do-5_1_grt

# ------------------------------------------------------------------------------
# Detailed route and filler cells
# ------------------------------------------------------------------------------
top-route: top-grt
	$(STAGE) $(TOP_STAMPS)/route.stamp $(TOP_STAMPS)/grt.stamp -- \
	  $(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ------------------------------------------------------------------------------
# Final database, extraction and GDS with the partitions inside
# ------------------------------------------------------------------------------
# ------------------------------------------------------------------------------
# Last repairs on the routed top: slew of the long strip wires, hold, setup
# ------------------------------------------------------------------------------
# The same script as the partition's ECO. The top's margins are those of its
# clock tree and global route stages. It is kept out of the chain to the
# final stage: its detailed route stops on a diagonal step to a rerouted
# port pin on the die edge (DRT-1010 on reg_rdata[2], run 25), and with the
# port nets held, hold repair cannot buffer the through bus outputs
# (RSZ-3009).
TOP_ECO := env VCAT_ECO_SETUP_MARGIN=0.30 VCAT_ECO_HOLD_MARGIN=0.25 VCAT_ECO_CLOCK_SLEW=0.22

top-eco: top-route
	$(STAGE) $(TOP_STAMPS)/eco.stamp $(TOP_STAMPS)/route.stamp $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/clock_split.tcl $(FLOW_SCRIPTS)/boundary_antennas.tcl \
	  $(FLOW_SCRIPTS)/run_eco.sh constraints/vcat_top_func.sdc constraints/vcat_top_shift.sdc -- \
	  $(TOP_ECO) $(FLOW_SCRIPTS)/run_eco.sh $(TOP_RESULTS) $(TOP_ORFS)

top-final: top-route
	$(STAGE) $(TOP_STAMPS)/final.stamp $(TOP_STAMPS)/route.stamp -- \
	  $(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

top-gds: top-final port-gds
	$(STAGE) $(TOP_STAMPS)/gds.stamp $(TOP_STAMPS)/final.stamp $(PORT_STAMPS)/gds.stamp -- \
	  $(TOP_ORFS) do-gds

# ------------------------------------------------------------------------------
# Floorplan and scan targets on the placed top
# ------------------------------------------------------------------------------
top-check: top-place
	$(STAGE) $(TOP_STAMPS)/check.stamp $(TOP_STAMPS)/place.stamp scripts/check_floorplan.py -- \
	  $(FLOW_SCRIPTS)/check_level.sh vcat_top $(TOP_RESULTS)/3_place.odb $(TOP_WORK) $(TOP_CONFIG)

# ------------------------------------------------------------------------------
# Clock tree and floorplan figures of the routed top
# ------------------------------------------------------------------------------
top-measure: top-final
	$(STAGE) $(TOP_STAMPS)/measure.stamp $(TOP_STAMPS)/final.stamp \
	  scripts/check_floorplan.py scripts/clock_tree.tcl $(FLOW_SCRIPTS)/measure_level.sh -- \
	  $(FLOW_SCRIPTS)/measure_level.sh vcat_top $(TOP_RESULTS) $(TOP_WORK) $(TOP_CONFIG) \
	    constraints/vcat_top_func.sdc "$(TOP_SLOW_LIBS)" "$(TOP_FAST_LIBS)"


# ==============================================================================
# Continuous integration
# ==============================================================================
.PHONY: ci-flow
ci-flow:
	flow/ci_place.sh
include flow/eco.mk
