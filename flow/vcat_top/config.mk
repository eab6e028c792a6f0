# ==============================================================================
# config.mk : vcat_top settings for the flow
# ==============================================================================
export VCAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
VCAT_FLOW        := $(VCAT_ROOT)/flow
VCAT_SCRIPTS     := $(VCAT_FLOW)/scripts
export VCAT_GENERATED ?= $(WORK_HOME)/generated

export DESIGN_NAME     = vcat_top
export DESIGN_NICKNAME = vcat_top
export PLATFORM        = ihp-sg13g2

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The partitions enter as abstract and timing views of the routed partition,
# written one corner per session, the same views that sign-off reads. The SRAM
# views are run-time copies. The partition's SRAM is listed too, only so that
# the partition's own RTL, which the top reads as a black box, still parses.
VCAT_SRAM              = RM_IHPSG13_1P_512x64_c2_bm_bist
VCAT_LANE_SRAM         = RM_IHPSG13_1P_2048x64_c2_bm_bist
VCAT_VIEWS             = $(VCAT_ROOT)/build/flow/lib
VCAT_PARTITION        ?= $(VCAT_ROOT)/build/flow/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(VCAT_SRAM).lef $(VCAT_PARTITION)/vcat_port.lef
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/$(VCAT_SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(VCAT_VIEWS)/$(VCAT_SRAM)_slow_1p08V_125C.lib $(VCAT_PARTITION)/vcat_port_slow.lib \
                              $(VCAT_VIEWS)/$(VCAT_LANE_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(VCAT_VIEWS)/$(VCAT_SRAM)_fast_1p32V_m55C.lib $(VCAT_PARTITION)/vcat_port_fast.lib \
                              $(VCAT_VIEWS)/$(VCAT_LANE_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(VCAT_VIEWS)/$(VCAT_SRAM)_typ_1p20V_25C.lib $(VCAT_PARTITION)/vcat_port_typ.lib \
                              $(VCAT_VIEWS)/$(VCAT_LANE_SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Synthesis maps at the slow corner, where setup binds. Repair sees both.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The design file's list, passed in by flow.mk
VCAT_RTL_FILES ?=
# The partition comes from its Liberty view, so its top file stays out.
export VERILOG_FILES          = $(filter-out %/vcat_port.sv,$(VCAT_RTL_FILES))
export SYNTH_HDL_FRONTEND     = slang
export VERILOG_INCLUDE_DIRS   = $(VCAT_ROOT)/rtl
export SYNTH_BLACKBOXES       = vcat_port
export SDC_FILE               = $(VCAT_FLOW)/vcat_top/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 11764
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The die is fixed. The floorplan generator places the partitions, the event
# SRAM and the pins from the netlist and the partition's abstract.
-include $(VCAT_GENERATED)/floorplan.mk

export MAKE_TRACKS         = $(VCAT_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL       = $(VCAT_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(VCAT_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(VCAT_GENERATED)/macros.tcl
export IO_CONSTRAINTS      = $(VCAT_GENERATED)/pins.tcl
export TAPCELL_TCL         = $(VCAT_SCRIPTS)/tapcell.tcl
export MACRO_ROWS_HALO_X   = 5.0
export MACRO_ROWS_HALO_Y   = 5.0
export PDN_TCL             = $(VCAT_SCRIPTS)/pdn_top.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY              = 0.60
export POST_GLOBAL_PLACE_TCL      = $(VCAT_SCRIPTS)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL      = $(VCAT_SCRIPTS)/global_connect.tcl
# Scan chains per clock, numbered in this order
export SCAN_CHAINS                = core_clk 2
export SCAN_PORTS                 = scan_in_top scan_out_top
export VCAT_SCAN_END_REACH        = 200
export VCAT_SCAN_END_DEPTH        = 0
export VCAT_SCAN_OUT_GATE         = scan_en
# Flat timing of run 23 missed hold into the partitions by 0.256 ns, and the
# long strip wires lost 0.7 ns of setup to sign-off's extraction.
export SETUP_SLACK_MARGIN         = 0.3
export HOLD_SLACK_MARGIN          = 0.25
export TNS_END_PERCENT            = 100
# Sign-off's slow corner reads strip wires 12% above the flow's RC, and the
# routed top of run 25 met 1.5 ns in the flow but reached 2.74 ns there.
export SLEW_MARGIN                = 50
export CAP_MARGIN                 = 20

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Clock tree, routing and finishing settings live apart, so that changing
# them does not rerun synthesis and placement.
include $(VCAT_FLOW)/vcat_top/backend.mk
