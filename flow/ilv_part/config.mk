# ============================================================================
# config.mk : flow settings of the partition ilv_part
# ============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PART_FLOW     = $(PROJECT_ROOT)/flow/ilv_part
COMMON_FLOW   = $(PROJECT_ROOT)/flow/common

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME            = ilv_part
export DESIGN_NICKNAME        = ilv_part
export PLATFORM               = asap7

export VERILOG_FILES         ?= $(addprefix $(PROJECT_ROOT)/rtl/, \
                                  ilv_pkg.sv ilv_part.sv pt_in.sv pt_cls.sv pt_scl.sv \
                                  pt_wr.sv pt_rd.sv pt_ct.sv pt_out.sv ilv_sram.sv ilv_clkgate.sv)
export SDC_FILE               = $(PROJECT_ROOT)/sdc/ilv_part.func.sdc

export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# LVT and SLVT give the logic and the flip-flops. The partition's clock tree
# is SLVT, for a short insertion delay, which every partition port carries
# into the top's timing: the tree's buffers are BUFx12 with a BUFx24 root
# (CTS_ARGS in backend.mk), and the balance buffers of clock.tcl are SLVT
# BUFx4 for gaps under 18 ps. The SRAM clock taps (BUFx12) are LVT, and so
# are the balance buffers of longer gaps, where a longer delay is the aim. RVT is
# loaded for the port drivers of the constraints, and the Makefile bars it
# from mapping.
export ASAP7_USE_VT           = LVT SLVT RVT
export CORNER                 = WC
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Adders are left to ABC's delay mapping rather than the kit's full-adder
# cells, so that each 6x8 scaler multiplier fits its 914 ps stage. Units keep
# their hierarchy, so that cells can be counted by unit, and the clock-gate
# wrappers (far under 200 NAND2 equivalents) are flattened into them.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 200
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 914

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Die of 61 x 1.728 um by 21 x 8.64 um, so that every edge lies on the grid
# that the top level places the partition on. The core keeps 1.08 um
# (20 sites, 4 rows) clear of the die edge for the pins.
export DIE_AREA               = 0 0 105.408 181.44
export CORE_AREA              = 1.08 1.08 104.328 180.36
export FOOTPRINT_TCL          = $(PART_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL     = $(PART_FLOW)/scan_swap.tcl
export PDN_TCL                = $(PART_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(PART_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL        = $(COMMON_FLOW)/global_connect.tcl
export POST_DETAIL_PLACE_TCL  = $(COMMON_FLOW)/global_connect.tcl

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------
include $(PART_FLOW)/backend.mk
