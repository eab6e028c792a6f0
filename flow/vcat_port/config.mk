# ==============================================================================
# config.mk : vcat_port partition settings for the flow
# ==============================================================================
export VCAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
VCAT_FLOW        := $(VCAT_ROOT)/flow
VCAT_SCRIPTS     := $(VCAT_FLOW)/scripts
export VCAT_GENERATED ?= $(WORK_HOME)/generated

export DESIGN_NAME     = vcat_port
export DESIGN_NICKNAME = vcat_port
export PLATFORM        = ihp-sg13g2

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The SRAM timing views are the flow's run-time copies (sram_liberty.sh).
VCAT_SRAM              = RM_IHPSG13_1P_2048x64_c2_bm_bist
VCAT_VIEWS             = $(VCAT_ROOT)/build/flow/lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(VCAT_SRAM).lef
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/$(VCAT_SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(VCAT_VIEWS)/$(VCAT_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(VCAT_VIEWS)/$(VCAT_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(VCAT_VIEWS)/$(VCAT_SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Synthesis maps at the slow corner, where setup binds. Repair sees both.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The design file's list, passed in by flow.mk
VCAT_RTL_FILES ?=
export VERILOG_FILES          = $(VCAT_RTL_FILES)
export SYNTH_HDL_FRONTEND     = slang
export VERILOG_INCLUDE_DIRS   = $(VCAT_ROOT)/rtl
export SDC_FILE               = $(VCAT_FLOW)/vcat_port/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 11764
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Die and core come from the floorplan generator, which sizes the core for 52%
# utilization from the synthesized area.
-include $(VCAT_GENERATED)/floorplan.mk

export MAKE_TRACKS         = $(VCAT_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL       = $(VCAT_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(VCAT_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(VCAT_GENERATED)/macros.tcl
export IO_CONSTRAINTS      = $(VCAT_GENERATED)/pins.tcl
export TAPCELL_TCL         = $(VCAT_SCRIPTS)/tapcell.tcl
export MACRO_ROWS_HALO_X   = 5.0
export MACRO_ROWS_HALO_Y   = 5.0
export PDN_TCL             = $(VCAT_SCRIPTS)/pdn_port.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The logic needs about a quarter of the region between the SRAM pairs. At
# a density of 0.60 it gathered in a column 900 um wide in the middle of the
# 1,870 um partition, away from the SRAM lanes at both sides.
export PLACE_DENSITY              = 0.35
export PRE_GLOBAL_PLACE_TCL       = $(VCAT_SCRIPTS)/line_monitors.tcl
export POST_GLOBAL_PLACE_TCL      = $(VCAT_SCRIPTS)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL      = $(VCAT_SCRIPTS)/global_connect.tcl
# Scan chains per clock, numbered in this order
export SCAN_CHAINS                = core_clk 4 rx_clk 1 tx_clk 1
export SCAN_PORTS                 = scan_in scan_out
# Sign-off extracts with RC about 11% above and below the flow's nominal
# rules; run 23 missed setup by 0.195 ns and hold by 0.022 ns at margins of
# 0 and 0.08. Hold is repaired lightly on estimated wires and fully on the
# extracted ones in port-eco: at 0.12 here the tree step inserted 1,982 hold
# buffers, most of them on scan paths, against 427 at 0.04 (run 35).
export SETUP_SLACK_MARGIN         = 0.2
export HOLD_SLACK_MARGIN          = 0.04
export TNS_END_PERCENT            = 100

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Clock tree, routing and finishing settings live apart, so that changing
# them does not rerun synthesis and placement.
include $(VCAT_FLOW)/vcat_port/backend.mk
