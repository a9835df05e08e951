# ============================================================================
# backend.mk : clock tree, routing and finishing settings of ruyigi_ilv
# ============================================================================
# Kept apart from config.mk, so that a change here reruns the flow from the
# clock tree on and leaves synthesis and placement alone.

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree builder makes the spine's register tree alone. clock_prepare.tcl
# takes the partitions' clock pins off the net, and clock.tcl gives them a
# branch of their own, delays the spine's tree to the partitions' leaves,
# repairs timing against the constraints read again and gives the trunk its
# rule. The tree's own non-default rule is left off for that.
export PRE_CTS_TCL            = $(TOP_FLOW)/clock_prepare.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                                -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L
# Setup keeps 30 ps after the tree and global routing, which the detailed
# route's detours in the foot take back in part (R08: +28.2 ps at global
# route, -67.3 ps routed).
export SETUP_SLACK_MARGIN     = 30
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The partition's routed GDS gives the cell of its four instances.
PART_GDS ?= $(TOP_ROOT)/build/ilv_part/signoff/final.gds
export ADDITIONAL_GDS = $(PART_GDS)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Clock nets run on M5 to M7. Repair after global routing runs in route.tcl,
# which frees the RVT hold buffers that the stock step bars.
export MIN_CLK_ROUTING_LAYER   = M5
export SKIP_INCREMENTAL_REPAIR = 1

# A few dozen gcells in the foot stay one track over after the router's
# extra iterations, each of which takes a minute there, and with timing
# weights on the critical nets the rounds did not end in 90 iterations.
# Five are kept without the weights, and the detailed router, which has the
# finer grid, clears the rest. Timing repair follows in route.tcl.
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 5 -congestion_report_iter_step 5 -verbose \
                                 -critical_nets_percentage 0 -allow_congestion
export PRE_GLOBAL_ROUTE_TCL    = $(TOP_FLOW)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL   = $(TOP_FLOW)/route.tcl

# Hold slack that the partitions' inputs keep at the fast corner, for what
# flat timing loses against the partition's view: at most 15.1 ps at any
# input of the four placements (R10), and 3 ps for a route's change.
export PART_INPUT_HOLD_PS      = 18

# ----------------------------------------------------------------------------
# Detailed route and finishing
# ----------------------------------------------------------------------------
# Plain fillers only: decaps placed after routing can break spacing to the
# wires beside them.
export FILL_CELLS              = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
export SKIP_REPORT_METRICS     = 1
