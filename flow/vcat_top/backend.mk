# ==============================================================================
# backend.mk : vcat_top clock tree, routing and finishing
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE     = 400
# sg13g2_buf_16 throughout gave the partition a tree of 189,000 um2 (14% of
# its cell area); buf_8 at 400 um gave 74,000 um2 and 0.7 ns less insertion.
export CTS_BUF_LIST         = sg13g2_buf_8
# Status counters behind clock gates came 0.7 ns after the mean arrival of
# the top's registers (run 23), so the builder balances levels across gates.
# CTS_ARGS replaces the four settings above, which are repeated in it.
export CTS_ARGS             = -sink_clustering_enable -repair_clock_nets -balance_levels \
                              -distance_between_buffers $(CTS_BUF_DISTANCE) \
                              -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                              -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                              -buf_list $(CTS_BUF_LIST)

# The partitions take core_clk from an H-tree of buf_16 along the strip,
# with a repeater at least every VCAT_TRUNK_STAGE um, and the builder makes
# only the top's own trees, which are then delayed to the partitions' mean.
# Routed, a 560 um stage took 0.13 to 0.22 ns, mostly the buffer's own delay
# (run 28 trial), so the stages are made longer.
export PRE_CTS_TCL          = $(VCAT_SCRIPTS)/clock_trunk.tcl
export VCAT_TRUNK_STAGE     = 900
export VCAT_TRUNK_OFFSET    = 20
export VCAT_CLOCK_ALIGN     = 1
# Added to the alignment target (ns), so that the top's registers arrive with
# the partitions' register mean: 0.15 ns for that mean over the view's, less
# what the estimate puts late on the pins (0.36 ns) and early on the top's
# registers (0.05 ns). The estimate leaves out the trunk's non-default rule:
# on a trial route of run 38's placed top with it, extracted at nominal RC,
# the pins came at 2.019 ns against 2.376 estimated and the top's registers
# at 4.629 ns against 4.583. Run 38, at 0.32 ns without the rule, put the
# top's registers 0.3 ns after the partitions' mean.
export VCAT_ALIGN_OFFSET    = -0.25
# Added to the target of a clone fed from the trunk (ns): the estimate puts
# the trunk 0.36 ns late and the top's registers 0.05 ns early. At 0 ns the
# clone's register (g_strip[3].cfg_req) came 0.5 ns ahead of the top's
# others and set the flat skew of run 39's first top, 0.867 ns.
export VCAT_CLONE_OFFSET    = 0.40
# The top's latest register stays this far ahead of the partitions' latest
# on the same estimate (ns).
export VCAT_ALIGN_MARGIN    = 0.05
# The flow drops the routing layers from the tree stage's variables, and
# clock_estimate.tcl routes there.
export VCAT_MIN_ROUTING_LAYER = $(MIN_ROUTING_LAYER)
export VCAT_MAX_ROUTING_LAYER = $(MAX_ROUTING_LAYER)
# A clone of the root farther than this from the built tree takes the clock
# from the trunk (um).
export VCAT_CLONE_REACH     = 1000

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(VCAT_SCRIPTS)/post_cts.tcl
export VCAT_FUNC_SDC          = $(VCAT_ROOT)/flow/vcat_top/repair.sdc
export VCAT_SHIFT_SDC         = $(VCAT_ROOT)/flow/vcat_top/repair_shift.sdc
export VCAT_SRAM_LEAD         = 0.35
# Clock nets are split where a pin's slew at the slow corner, on estimated
# wires, passes this (sign-off: 150 ps at the typical corner).
export VCAT_CLOCK_SLEW        = 0.18

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL         = $(VCAT_SCRIPTS)/top_global_route.tcl
export POST_GLOBAL_ROUTE_TCL        = $(VCAT_SCRIPTS)/top_route_repair.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------
export FILL_CELLS      = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export ADDITIONAL_GDS += $(VCAT_ROOT)/build/flow/vcat_port/results/ihp-sg13g2/vcat_port/base/6_final.gds
