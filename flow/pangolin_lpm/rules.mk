# ============================================================================
# rules.mk : make targets for the top-level flow
# ============================================================================

TOP_REPO      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_WORK      := $(TOP_REPO)/build/flow/pangolin_lpm
TOP_RESULTS   := $(TOP_WORK)/results/asap7/pangolin_lpm/base
TOP_VIEWS     := $(TOP_WORK)/views
TOP_SRAM_LIB  := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# The slice's own views (target slice-abstract)
TOP_SLICE_VIEWS ?= $(TOP_REPO)/build/views/lpm_slice

# DFFHQx4 has no scan twin, and the platform's own list is set again here
# because the platform file overwrites it.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Runs repeat exactly only at one thread count, so each run records its own
TOP_THREADS ?= 8

# One flow step at a time, as for the slice (flow/lpm_slice/rules.mk)
TOP_ORFS = $(MAKE) -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_REPO)/flow/pangolin_lpm/config.mk \
  WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_THREADS) \
  SLICE_ABSTRACT_DIR=$(TOP_SLICE_VIEWS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-views top-synth top-floorplan top-place top-ir-grid top-cts top-clock-report top-scan-check top-route top-eco top-eco-supply-trial top-final top-band-report

# ----------------------------------------------------------------------------
# Tag SRAM view
# ----------------------------------------------------------------------------

# Tag SRAM Liberty without power groups, made and checked by flow/scripts
$(TOP_VIEWS)/fakeregfile_128x64.lib: $(TOP_SRAM_LIB)
	mkdir -p $(TOP_VIEWS)
	tclsh $(TOP_REPO)/flow/scripts/strip_sram_power.tcl $< $@.tmp
	tclsh $(TOP_REPO)/flow/scripts/check_sram_view.tcl $< $@.tmp
	mv $@.tmp $@

top-views: $(TOP_VIEWS)/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

top-synth: top-views
	$(TOP_ORFS) synth

top-floorplan: top-views
	$(TOP_ORFS) floorplan

top-place: top-views
	$(TOP_ORFS) place

top-cts: top-views
	$(TOP_ORFS) cts

# Global route by the project's own stage script (see global_route.tcl),
# then the flow's detailed route and fill
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_REPO)/flow/pangolin_lpm/global_route.tcl \
  $(TOP_REPO)/flow/pangolin_lpm/route_layers.tcl $(TOP_REPO)/flow/pangolin_lpm/pin_guides.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_REPO)/flow/pangolin_lpm/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	test -f $@

top-route: top-views
	$(TOP_ORFS) cts
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) route

# The ECO swaps threshold-voltage flavours on the extracted routed database,
# which needs no new wires, first on data paths and then, for the last
# slew, slack and port window misses, on clock buffers, clock gates and
# launching flops. It then respaces the grid's V6 via arrays and moves each
# edge pin whose wire jogs at the die edge onto the wire's track. Next, the
# leaf clock nets that drive a clock pin within 3 ps of the specification's
# 60 ps slew limit at the typical corner are routed again on M4 and M5
# (eco_clock_nets.tcl), and the slew is read again, failing over the limit.
# Last, each endpoint still under TOP_HOLD_MARGIN gets hold buffers, and
# only the nets that they change are routed again, for the router's first
# two passes, with every other net held as fixed shapes; the step fails on
# any router marker on those nets or a net without wires
# (eco_hold_buffers.tcl). It reads 5_3_fillcell.odb, and its result
# replaces 5_route.odb for the finish stage.
TOP_CLOCK_SLEW = SLEW_SDC=$(TOP_REPO)/constraints/pangolin_lpm.sdc \
  SLEW_LIBS="$$($(TOP_PRINT) print-TYPICAL_LIB_FILES | sed 's/^[A-Z_]*: //')" \
  SLEW_LIMIT_PS=60 SLEW_MARGIN_PS=3 \
  openroad -threads $(TOP_THREADS) -exit -no_init flow/scripts/report_clock_slew.tcl
TOP_ECO_LOGS = $(TOP_WORK)/logs/asap7/pangolin_lpm/base

$(TOP_RESULTS)/5_4_eco.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_REPO)/flow/scripts/eco_extract.tcl \
  $(TOP_REPO)/flow/scripts/eco_vt_swap.tcl $(TOP_REPO)/flow/scripts/eco_last_swaps.tcl $(TOP_REPO)/flow/scripts/eco_load.tcl \
  $(TOP_REPO)/flow/pangolin_lpm/eco_pdn_vias.tcl $(TOP_REPO)/flow/pangolin_lpm/eco_pin_tracks.tcl \
  $(TOP_REPO)/flow/scripts/report_clock_slew.tcl $(TOP_REPO)/flow/scripts/eco_clock_nets.tcl \
  $(TOP_REPO)/flow/scripts/eco_guides.tcl $(TOP_REPO)/flow/scripts/eco_hold_buffers.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_REPO)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	ECO_SDC=$(TOP_REPO)/constraints/pangolin_lpm.sdc \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_REPO)/flow/scripts/eco_vt_swap.tcl RUN_LOG_NAME_STEM=5_4_eco
	ECO_SDC=$(TOP_REPO)/constraints/pangolin_lpm.sdc \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_REPO)/flow/scripts/eco_last_swaps.tcl RUN_LOG_NAME_STEM=5_4_eco_last
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_REPO)/flow/pangolin_lpm/eco_pdn_vias.tcl RUN_LOG_NAME_STEM=5_4_eco_pdn_vias
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_REPO)/flow/pangolin_lpm/eco_pin_tracks.tcl RUN_LOG_NAME_STEM=5_4_eco_pin_tracks
	cd $(TOP_REPO) && SLEW_ODB=$(TOP_RESULTS)/5_4_eco.odb SLEW_SPEF=$(TOP_RESULTS)/5_4_eco_input.spef \
	  SLEW_NETS=$(TOP_RESULTS)/5_4_eco_clock_nets.txt $(TOP_CLOCK_SLEW) > $(TOP_ECO_LOGS)/5_4_eco_clock_slew.log 2>&1; \
	  status=$$?; grep report_clock_slew: $(TOP_ECO_LOGS)/5_4_eco_clock_slew.log; exit $$status
	ECO_SDC=$(TOP_REPO)/constraints/pangolin_lpm.sdc ECO_CLOCK_NETS=$(TOP_RESULTS)/5_4_eco_clock_nets.txt \
	  ECO_DRT_TCL=$(TOP_REPO)/flow/pangolin_lpm/route_top_layer.tcl ECO_DRT_END_ITER=2 \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_REPO)/flow/scripts/eco_clock_nets.tcl RUN_LOG_NAME_STEM=5_4_eco_clock
	cd $(TOP_REPO) && SLEW_CHECK=1 SLEW_ODB=$(TOP_RESULTS)/5_4_eco.odb SLEW_SPEF=$(TOP_RESULTS)/5_4_eco_clock.spef \
	  SLEW_NETS=$(TOP_RESULTS)/5_4_eco_clock_nets_after.txt $(TOP_CLOCK_SLEW) > $(TOP_ECO_LOGS)/5_4_eco_clock_slew_after.log 2>&1; \
	  status=$$?; grep report_clock_slew: $(TOP_ECO_LOGS)/5_4_eco_clock_slew_after.log; exit $$status
	ECO_SDC=$(TOP_REPO)/constraints/pangolin_lpm.sdc ECO_HOLD_MARGIN=$(TOP_HOLD_MARGIN) ECO_GUIDES=1 \
	  ECO_SPEF=$(TOP_RESULTS)/5_4_eco_clock.spef \
	  ECO_DRT_TCL=$(TOP_REPO)/flow/pangolin_lpm/route_top_layer.tcl ECO_DRT_END_ITER=1 \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_REPO)/flow/scripts/eco_hold_buffers.tcl RUN_LOG_NAME_STEM=5_4_eco_hold
	test -f $@
	cp $@ $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_4_eco.sdc $(TOP_RESULTS)/5_route.sdc

top-eco: top-route $(TOP_RESULTS)/5_4_eco.odb

# Hold margin of the ECO stage's buffer step (ps). A third router pass
# stopped on DRT-1231 at a neighbouring net's pin in a trial on top run 41
# (run record 25), so the step runs two.
TOP_HOLD_MARGIN ?= 6

# Supply spacing trial (run record 24). It is kept out of top-final: on top
# run 40 its route stopped on a pin without access point (DRT-1231) of a
# neighbouring net in its third pass, and with two passes it left the
# spacing markers to the grid's via stack pads beside flops placed across
# an M7 strap. It routes again the signal nets that the router's checker
# finds too close to a supply net, and fails on any such marker left. It
# rewrites 5_4_eco.odb, so it runs on a copy of the work folder named by
# TOP_WORK.
top-eco-supply-trial:
	ECO_SDC=$(TOP_REPO)/constraints/pangolin_lpm.sdc ECO_SPEF=$(TOP_RESULTS)/5_4_eco_clock.spef \
	  ECO_DRT_TCL=$(TOP_REPO)/flow/pangolin_lpm/route_top_layer.tcl ECO_DRT_END_ITER=1 \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_REPO)/flow/scripts/eco_supply_spacing.tcl RUN_LOG_NAME_STEM=5_4_eco_supply_trial

top-final: top-eco
	$(TOP_ORFS) finish

# ----------------------------------------------------------------------------
# Grid-only IR drop on the placed top
# ----------------------------------------------------------------------------

top-ir-grid:
	cd $(TOP_REPO) && RESULTS_DIR=$(TOP_RESULTS) SLICE_ABSTRACT_DIR=$(TOP_SLICE_VIEWS) \
	  openroad -threads 4 -exit -no_init flow/pangolin_lpm/ir_grid_only.tcl \
	  > $(TOP_WORK)/ir_grid_only.log 2>&1; status=$$?; \
	  grep ir_grid_only: $(TOP_WORK)/ir_grid_only.log; exit $$status

# ----------------------------------------------------------------------------
# Clock tree insertion delay and skew, one corner a session
# ----------------------------------------------------------------------------

# The final database with its parasitics where it exists, else the tree
TOP_TREE_STAGE ?= $(firstword $(foreach stage,6_final 4_cts,$(if $(wildcard $(TOP_RESULTS)/$(stage).odb),$(stage))))
TOP_TREE_ODB   ?= $(TOP_RESULTS)/$(TOP_TREE_STAGE).odb
TOP_TREE_SPEF  ?= $(if $(filter 6_final,$(TOP_TREE_STAGE)),$(TOP_RESULTS)/6_final.spef)
TOP_PRINT     = $(MAKE) -s -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_REPO)/flow/pangolin_lpm/config.mk \
                WORK_HOME=$(TOP_WORK) SLICE_ABSTRACT_DIR=$(TOP_SLICE_VIEWS)

top-clock-report:
	for corner in slow fast; do \
	  libs=$$($(TOP_PRINT) print-$$(echo $$corner | tr a-z A-Z)_LIB_FILES | sed 's/^[A-Z_]*: //'); \
	  cd $(TOP_REPO) && TREE_ODB=$(TOP_TREE_ODB) TREE_SDC=$(TOP_REPO)/constraints/pangolin_lpm.sdc \
	    TREE_CORNER=$$corner TREE_LIBS="$$libs" TREE_SPEF=$(TOP_TREE_SPEF) TREE_SLICE_LIB=$(TOP_SLICE_VIEWS)/lpm_slice_$$corner.lib \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    openroad -threads 4 -exit -no_init flow/pangolin_lpm/report_tree.tcl \
	    > $(TOP_WORK)/clock_tree_$$corner.log 2>&1 || exit 1; \
	  grep report_tree: $(TOP_WORK)/clock_tree_$$corner.log; \
	done

# ----------------------------------------------------------------------------
# Scan chains of the top
# ----------------------------------------------------------------------------

TOP_SCAN_ODB ?= $(TOP_RESULTS)/3_place.odb

top-scan-check:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_REPO)/flow/pangolin_lpm/check_scan.tcl RUN_LOG_NAME_STEM=check_scan \
	  CHECK_ODB=$(TOP_SCAN_ODB) CHECK_SDC=$(TOP_REPO)/constraints/pangolin_lpm.sdc

# ----------------------------------------------------------------------------
# Top wiring in the slices' reserved M6 band
# ----------------------------------------------------------------------------

TOP_BAND_ODB ?= $(TOP_RESULTS)/6_final.odb

top-band-report:
	cd $(TOP_REPO) && BAND_ODB=$(TOP_BAND_ODB) openroad -threads 1 -exit -no_init \
	  flow/pangolin_lpm/report_m6_band.tcl > $(TOP_WORK)/m6_band.log 2>&1; status=$$?; \
	  grep report_m6_band: $(TOP_WORK)/m6_band.log; exit $$status

# ----------------------------------------------------------------------------
# Edge pin nets routed alone, on the global route result
# ----------------------------------------------------------------------------

TOP_TRIAL_DIR ?= $(TOP_WORK)/pin_route_trial

top-pin-route-trial:
	TRIAL_DIR=$(TOP_TRIAL_DIR) $(TOP_ORFS) run RUN_SCRIPT=$(TOP_REPO)/flow/pangolin_lpm/pin_route_trial.tcl \
	  RUN_LOG_NAME_STEM=pin_route_trial
