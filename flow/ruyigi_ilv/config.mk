# ============================================================================
# config.mk : flow settings of the top level ruyigi_ilv
# ============================================================================

TOP_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW   := $(TOP_ROOT)/flow/ruyigi_ilv
PART_VIEWS ?= $(TOP_ROOT)/views/ilv_part

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = ruyigi_ilv
export DESIGN_NICKNAME = ruyigi_ilv
export PLATFORM        = asap7

# The spine's RTL. The partition enters as its hardened views only: its
# Liberty makes ilv_part a black box, without the parameters of its RTL.
export VERILOG_FILES      = $(addprefix $(TOP_ROOT)/rtl/, \
                              ilv_pkg.sv ilv_clkgate.sv spn_in.sv spn_cfg.sv spn_rot.sv \
                              spn_relay.sv ruyigi_ilv.sv)
export SYNTH_HDL_FRONTEND = slang

# The flow's own constraints take the functional mode and free scan_en, so
# that repair also sees the scan paths' hold. They source the functional
# file by this path, and name no period for ABC to find.
export SDC_FILE               = $(TOP_ROOT)/sdc/ruyigi_ilv.flow.sdc
export TOP_FUNC_SDC           = $(TOP_ROOT)/sdc/ruyigi_ilv.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 914

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
PART_LEF       ?= $(PART_VIEWS)/ilv_part.lef
PART_SLOW_LIB  ?= $(PART_VIEWS)/ilv_part_slow.lib
PART_FAST_LIB  ?= $(PART_VIEWS)/ilv_part_fast.lib

export ADDITIONAL_LEFS = $(PART_LEF)
export ADDITIONAL_LIBS = $(PART_SLOW_LIB)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# LVT gives the logic, flip-flops and clock tree. RVT is loaded for the port
# drivers of the constraints only, and is barred from mapping and repair by
# the DONT_USE_CELLS that rules.mk passes on the command line.
export ASAP7_USE_VT = LVT RVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_FAST_LIB)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Every module stays whole, so that the spine's cells can be counted and
# placed by unit. An empty keep size keeps all modules: a size threshold needs
# a cost for the partition, which its black box lacks.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE =

# ABC leaves about 2,800 buffers in the spine, which meets timing unplaced
# and so survives the floorplan's own repair. They are removed at the
# floorplan, and placement buffers the long spine wires where they need it.
export REMOVE_ABC_BUFFERS      = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export PRE_FLOORPLAN_TCL  = $(TOP_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export PDN_TCL            = $(TOP_FLOW)/pdn.tcl

# Keep-out between a partition and the top's rows, four rows and 20 sites.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The foot is sized by the wiring of the rotator and the header lookup, not
# by cell area. At a density of 0.60 its cells packed into the lower part of
# the foot region and global routing overflowed on 19,520 edges; at 0.38
# they fill the region and 52 remain before the tree.
export PLACE_DENSITY          = 0.38
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL        = $(TOP_ROOT)/flow/common/global_connect.tcl
export PRE_DETAIL_PLACE_TCL   = $(TOP_FLOW)/region_members.tcl
export POST_DETAIL_PLACE_TCL  = $(TOP_ROOT)/flow/common/global_connect.tcl
export TNS_END_PERCENT        = 100

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------
include $(TOP_FLOW)/backend.mk

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
export NUM_CORES = 6
