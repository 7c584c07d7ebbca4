# ============================================================================
# config.mk : ORFS settings for the lpm_slice partition
# ============================================================================

export DESIGN_NAME     = lpm_slice
export DESIGN_NICKNAME = lpm_slice
export PLATFORM        = asap7

SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT   := $(abspath $(SLICE_FLOW_DIR)/../..)
FLOW_SCRIPTS   := $(PROJECT_ROOT)/flow/scripts

# ============================================================================
# Synthesis
# ============================================================================

export VERILOG_FILES      = $(PROJECT_ROOT)/rtl/lpm_pkg.sv \
                            $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                            $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/lpm_slice.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889

# scan_en stays free in the flow's SDC, so its net is buffered and shift
# paths get hold repair; the sign-off modes hold it by case analysis.
export LPM_SCAN_EN_FREE = 1

# Slow corner for mapping. LVT gives the flops and the clock tree.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) is slow at this period.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Modules keep their names, so the floorplan can find the decode lanes.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ABC buffers go at the floorplan; timing is repaired from placement on.
export REMOVE_ABC_BUFFERS = 1

# ============================================================================
# Macros and corners
# ============================================================================

# The SRAM Liberty copies have no power groups (made by rules.mk).
SRAM_MACROS      = fakeram_256x64 fakeram7_256x32 fakeram_256x128
SRAM_VIEW_DIR   ?= $(WORK_HOME)/views
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEW_DIR)/$(macro).lib)

# The typical-only SRAM view serves both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Typical corner, for the slice's own timing view only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Floorplan
# ============================================================================
# Outline from the synthesis at CONTEXTS = 24, derived in floorplan.tcl:
# core 116.154 x 105.840 um at 53% utilization.

export DIE_AREA  = 0 0 117.234 108.000
export CORE_AREA = 0.540 1.080 116.694 106.920

export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO    = 1.0 1.0
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.35
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL             = $(SLICE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(SLICE_FLOW_DIR)/pdn_sram_vias.tcl

# Slice routes M1 to M6. M6 in the south third is the top's.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ============================================================================
# Placement
# ============================================================================

export PRE_IO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Each decode lane is fenced against its bank's read data pins. With the
# fences the placer diverged at the stock step coefficient of 1.05
# (GPL-0307), so the step is held to 1.03.
export PRE_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/lane_regions.tcl
export MAX_PLACE_STEP_COEF  = 1.03

# Chains are stitched by location once the cells are placed.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS           = 10
export SCAN_MAX_LENGTH       = 400

# ============================================================================
# Clock tree
# ============================================================================
# Timing is repaired in the POST_CTS_TCL hook, after the SDC is read again
# against the built tree. The hook needs the SDC's path, since ORFS unsets
# SDC_FILE before this stage.

# The 24 context entries each gate their own clocks, and their flops are
# interleaved, so all 24 trees of a kind start at one spot. There the
# router overflowed on the tree roots' double-spaced wires (it was
# dropping their rule net by net, GRT-0273), and BUFx24, the tree builder's
# own choice, stacked 80 buffers in one 9 x 22 um box. The tree is built
# from BUFx12 without the non-default rule.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list BUFx12_ASAP7_75t_L -apply_ndr none

export PRE_CTS_TCL            = $(SLICE_FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(SLICE_FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_SDC              = $(PROJECT_ROOT)/constraints/lpm_slice.sdc

# ============================================================================
# Timing repair
# ============================================================================

# Setup keeps a margin through the tree and global route, because the
# first detailed route (run 22) lost 46 ps against its global route.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN  = 10
export TNS_END_PERCENT   = 100

# ============================================================================
# Detailed route
# ============================================================================

# The manual's M3 short-edge spacing (tip to side 25 nm) as a router rule,
# which the kit's technology gives only for line ends under 25 nm.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/m3_short_edges.tcl
