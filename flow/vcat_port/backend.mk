# ==============================================================================
# backend.mk : vcat_port clock tree, routing and finishing
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Liberty's fanout limit of 8 holds on the clock nets too. sg13g2_buf_16
# throughout gave the partition a tree of 189,000 um2 (14% of its cell area);
# buf_8 at 400 um gave 74,000 um2 and 0.7 ns less insertion.
#
# The builder takes clock gates and SRAMs as macro sinks and, left to itself,
# clustered up to four of them within 1,569 um behind one buffer. Clusters of
# eight gates within 100 um took the register spread from 0.72 to 0.55 ns on
# run 28's placement, and gates moved beside their registers (clock_gates.tcl)
# to 0.54 ns, both on estimated wires at the slow corner.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
                  -macro_clustering_size 8 -macro_clustering_max_diameter 100 \
                  -distance_between_buffers 400 -buf_list sg13g2_buf_8
export PRE_CTS_TCL = $(VCAT_SCRIPTS)/clock_gates.tcl

# Repair waits for the clock tree script, which sets the SRAM clock lead and
# repairs each mode against its own constraints on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(VCAT_SCRIPTS)/post_cts.tcl
export VCAT_FUNC_SDC          = $(VCAT_ROOT)/constraints/vcat_port_func.sdc
export VCAT_SHIFT_SDC         = $(VCAT_ROOT)/constraints/vcat_port_shift.sdc
# The SRAM clock lead is kept small because the SRAM pins are the earliest
# sinks of the flat core tree: at 0.35 ns they sat 0.27 ns ahead of the
# earliest register and set the flat skew (0.977 ns, run 38). Hold repair
# covers the rest of the SRAMs' input hold.
export VCAT_SRAM_LEAD         = 0.15
# Extra hold asked of the line domains' scan inputs in shift mode, whose
# routed wire to the chain start, 3 mm north, came 0.43 ns faster than the
# estimate that repair saw (run 29, margin 0.12 included).
export VCAT_SCAN_HOLD_MARGIN  = 0.6
# Clock nets are split where a pin's slew at the slow corner, on estimated
# wires, passes this: sign-off allows 150 ps at the typical corner, about
# 0.21 ns at the slow one, and routed wires add to the estimate.
export VCAT_CLOCK_SLEW        = 0.18

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL         = $(VCAT_SCRIPTS)/port_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------
# Decap cells break M1.b next to some cells, so only plain fillers are used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# The ECO's settings live apart, so that changing them reruns only the ECO.
include $(VCAT_FLOW)/vcat_port/eco.mk
