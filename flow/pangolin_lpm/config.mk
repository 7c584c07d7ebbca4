# ============================================================================
# config.mk : OpenROAD flow settings for the top level
# ============================================================================

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/pangolin_lpm

export DESIGN_NAME     = pangolin_lpm
export DESIGN_NICKNAME = pangolin_lpm
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Views of the slice and the tag SRAM
# ----------------------------------------------------------------------------

# The slice's own views (target slice-abstract): LEF with the M6 band open
# and supply pins in 5 um pieces for the drop analysis, one Liberty file a
# corner. The top's clock tree is balanced to their clock tree path, so
# they must come from a database with its tree.
export SLICE_ABSTRACT_DIR ?= $(TOP_ROOT)/build/views/lpm_slice
export TAG_SRAM_LIB       ?= $(WORK_HOME)/views/fakeregfile_128x64.lib

export ADDITIONAL_LEFS = $(SLICE_ABSTRACT_DIR)/lpm_slice.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(SLICE_ABSTRACT_DIR)/lpm_slice_slow.lib \
                         $(TAG_SRAM_LIB)

# The slice's own GDS is merged into the top's. The tag SRAM has no layout
# in the kit, so the merge is told to accept it empty.
export SLICE_GDS      ?= $(TOP_ROOT)/build/flow/lpm_slice/results/asap7/lpm_slice/base/6_final.gds
export ADDITIONAL_GDS  = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SLICE_ABSTRACT_DIR)/lpm_slice_slow.lib $(TAG_SRAM_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SLICE_ABSTRACT_DIR)/lpm_slice_fast.lib $(TAG_SRAM_LIB)
# The typical corner is not one of the flow's: only the clock pin slew step
# of the ECO (rules.mk) reads it, in a session of its own.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SLICE_ABSTRACT_DIR)/lpm_slice_typical.lib $(TAG_SRAM_LIB)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES ?= $(TOP_ROOT)/rtl/lpm_pkg.sv \
                        $(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
export SDC_FILE       = $(TOP_ROOT)/constraints/pangolin_lpm.sdc

export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = lpm_slice
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc

# The flow times shift paths too, for hold repair (see the SDC)
export LPM_SCAN_EN_FREE = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# ORFS needs an outline to start from; floorplan.tcl replaces it with one
# derived from the slice's size.
export DIE_AREA          = 0 0 470 260
export CORE_AREA         = 0 0 470 260
export FOOTPRINT_TCL     = $(TOP_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# M7 straps as width, pitch and offset in um. pdn.tcl draws them, and the
# north and south pins on M7 are placed between them.
export TOP_M7_STRAPS = 0.544 10.0 2.5

export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# No cell under the M7 straps' via stacks (see strap_keepout.tcl), until
# the fillers, which close the rows' wells under them
export POST_PDN_TCL     = $(TOP_FLOW)/strap_keepout.tcl
export PRE_FILLCELL_TCL = $(TOP_FLOW)/strap_keepout_fill.tcl

# Every flop becomes its scan twin once the floorplan is made
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/scripts/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY       = 0.60
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
# Hold is repaired only with the tree, since the top has no repair after
# routing. A margin of 35 ps ran out of buffers (RSZ-0060 at 5,941 hold
# buffers, top trial 25), so the input ports get theirs in cts_repair.tcl.
# At 10 ps, scan paths between the port registers of slices 3 and 7, whose
# clocks stand 100 ps apart at FF, missed by up to 5.2 ps at sign-off (top
# run 27).
export HOLD_SLACK_MARGIN   = 15

# Repair aims 20% under the slew and capacitance limits, since placement
# estimates left 13 pins over the slew limit at SS once routed (top run 27)
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# Three result-queue paths missed setup by 3.7 ps at sign-off with no margin
# (top run 27)
export SETUP_SLACK_MARGIN  = 10

# Port registers, intake, result side, TCAM pairing and ring node can be
# fenced where their pins are (TOP_FENCES=1). The fences stretch the
# spine's reset, slot release and result pick across the block, and those
# single-cycle paths then miss by up to 380 ps, so they stay off until the
# RTL pipelines them. Inside fences, placement is by wire length, because
# timing-driven placement put its buffers outside every fence.
TOP_FENCES ?= 0
export MAX_PLACE_STEP_COEF = 1.03
ifeq ($(TOP_FENCES),1)
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place_regions.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_release.tcl
export GPL_TIMING_DRIVEN    = 0
else
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/pin_cells.tcl
export GPL_TIMING_DRIVEN    = 1
endif

# Chains 80 to 95 belong to the top, the lower ones to the slices. The
# first stage of lpm_sync ends no chain.
export POST_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS           = 16
export SCAN_FIRST_CHAIN      = 80
export SCAN_MAX_LENGTH       = 400
export SCAN_CHAIN_CLOCKS     = clk clk clk clk clk clk clk clk clk clk clk clk clk ring_clk ring_clk ring_clk
export SCAN_SYNC_FIRST_STAGE = *.stage1*

export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/post_place.tcl

# The cells of the north and south pins stand under their pins in the spine
# (pin_cells.tcl), since a pin over a slice has only M7 down to the spine.
# Global route alone routes every pin net straight down M7 then, but with
# the whole design it still sends about 150 of them along the die edge and
# through the slices' obstructed M6 (about 780 overflowing gcells, run 20).
# It hands that result to the detailed router, which sees the free M7
# tracks, instead of stopping.
export GLOBAL_ROUTE_ARGS   = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_layers.tcl

# After the repair that follows global route, the incremental global route
# of the repaired nets had not ended after 40 minutes with that overflow
# (run 20), and the stock stage's last incremental route stops on any
# overflow. make top-route therefore runs global_route.tcl in its place,
# which repairs nothing: hold is repaired with the tree, and setup by the
# ECO on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_DETAIL_ROUTE_TCL    = $(TOP_FLOW)/route_top_layer.tcl

# The router cannot remove the edge pin jogs over the slices (156 to 171
# markers), which the ECO stage removes instead, and with them it runs all
# 64 passes. In top run 30 (4 h 25 min at 10 threads) the other markers
# were 3 after pass 10 and none after pass 20, and the last 44 passes took
# 50 minutes.
export DETAILED_ROUTE_END_ITERATION = 20

# Global placement leaves some of the ring node's output flops over slices 5
# and 6, drawn by their pins on the south edge, and the nearest free rows
# lie up to 100 um away in the spine. The legalizer's stock reach of 100
# rows left one of them unplaced (DPL-0036, run 19), so it may go 400 rows.
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 400}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Timing is repaired in the POST_CTS_TCL hook, after the SDC is read again
# against the built tree. ORFS unsets SDC_FILE before this stage, so the
# hook gets the path under its own name.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(TOP_FLOW)/cts.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC                = $(TOP_ROOT)/constraints/pangolin_lpm.sdc

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl
