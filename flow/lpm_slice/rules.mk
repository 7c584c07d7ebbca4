# ============================================================================
# rules.mk : slice partition flow targets
# ============================================================================

SLICE_DIR      := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
SLICE_ROOT     := $(abspath $(SLICE_DIR)/../..)
SLICE_WORK     ?= $(SLICE_ROOT)/build/flow/lpm_slice
SLICE_RESULTS   = $(SLICE_WORK)/results/asap7/lpm_slice/base
SLICE_REPORTS   = $(SLICE_WORK)/reports/asap7/lpm_slice/base
SLICE_LOGS      = $(SLICE_WORK)/logs/asap7/lpm_slice/base
SLICE_VIEWS     = $(SLICE_WORK)/views
SLICE_SCRIPTS   = $(SLICE_ROOT)/flow/scripts
SLICE_KIT_LIBS  = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Flops without a scan twin stay out of mapping, so flops map to DFFHQNx1
# to x3. The platform sets DONT_USE_CELLS itself, hence the command line.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*

SLICE_THREADS ?= 8

# The flow's makefile runs one step at a time, also under make -j, because
# some of its results are written as side effects of others.
SLICE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(SLICE_ROOT)/flow/lpm_slice/config.mk \
	WORK_HOME=$(SLICE_WORK) FLOW_VARIANT=base NUM_CORES=$(SLICE_THREADS) \
	SRAM_VIEW_DIR=$(SLICE_VIEWS) DONT_USE_CELLS='$(SLICE_DONT_USE)'

SLICE_SRAMS = fakeram_256x64 fakeram7_256x32 fakeram_256x128

.PHONY: slice-views slice-synth slice-floorplan slice-gp slice-place slice-cts slice-route slice-eco slice-final \
        slice-clock-report slice-abstract slice-ci slice-checks slice-targets

# ============================================================================
# SRAM views
# ============================================================================

$(SLICE_VIEWS)/%.lib: $(SLICE_KIT_LIBS)/%.lib $(SLICE_SCRIPTS)/strip_sram_power.tcl $(SLICE_SCRIPTS)/check_sram_view.tcl
	tclsh $(SLICE_SCRIPTS)/strip_sram_power.tcl $< $@.tmp
	tclsh $(SLICE_SCRIPTS)/check_sram_view.tcl $< $@.tmp
	mv $@.tmp $@

slice-views: $(foreach sram,$(SLICE_SRAMS),$(SLICE_VIEWS)/$(sram).lib)

# ============================================================================
# Flow stages
# ============================================================================

slice-synth: slice-views
	$(SLICE_ORFS) synth

slice-floorplan: slice-synth
	$(SLICE_ORFS) floorplan

slice-gp: slice-floorplan
	$(SLICE_ORFS) $(SLICE_RESULTS)/3_3_place_gp.odb

slice-place: slice-gp
	$(SLICE_ORFS) place
	CHECK_ODB=$(SLICE_RESULTS)/3_place.odb CHECK_SDC=$(SLICE_ROOT)/constraints/lpm_slice.sdc \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_SCRIPTS)/report_place_timing.tcl RUN_LOG_NAME_STEM=place_timing

# The tree is reported at both corners, one corner a session, on the final
# database with its parasitics where it exists, else on the tree's.
SLICE_TREE_STAGE ?= $(firstword $(foreach stage,6_final 4_cts,$(if $(wildcard $(SLICE_RESULTS)/$(stage).odb),$(stage))))
SLICE_TREE_SPEF  ?= $(if $(filter 6_final,$(SLICE_TREE_STAGE)),$(SLICE_RESULTS)/6_final.spef)
SLICE_CLOCK_REPORT = for corner in slow fast; do \
	  CHECK_ODB=$(SLICE_RESULTS)/$(SLICE_TREE_STAGE).odb CHECK_SPEF=$(SLICE_TREE_SPEF) \
	  CHECK_SDC=$(SLICE_ROOT)/constraints/lpm_slice.sdc CHECK_CORNER=$$corner CHECK_CLOCK_PORT=clk \
	    $(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_SCRIPTS)/report_clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree_$$corner \
	    || exit 1; \
	done

# The report runs in a make of its own, because make expands a whole recipe
# before its first line runs, when the tree's database is not yet written.
slice-cts: slice-place
	$(SLICE_ORFS) cts
	$(MAKE) --no-print-directory slice-clock-report

slice-clock-report:
	$(SLICE_CLOCK_REPORT)

slice-route: slice-cts
	$(SLICE_ORFS) route

# The ECO swaps threshold-voltage flavours on the extracted routed database,
# which needs no new wires, then buffers the hold paths that no swap can
# slow, with their nets routed again, and last moves the cells whose M2 pins
# under the grid's M3 pads left the router a spacing marker against the
# supply, with their nets routed again. It reads 5_3_fillcell.odb, and its
# result replaces 5_route.odb for the finish stage.
$(SLICE_RESULTS)/5_4_eco.odb: $(SLICE_RESULTS)/5_3_fillcell.odb $(SLICE_SCRIPTS)/eco_extract.tcl $(SLICE_SCRIPTS)/eco_vt_swap.tcl \
  $(SLICE_SCRIPTS)/eco_load.tcl $(SLICE_SCRIPTS)/eco_hold_buffers.tcl $(SLICE_SCRIPTS)/eco_checker.tcl \
  $(SLICE_SCRIPTS)/eco_pad_access.tcl
	$(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_SCRIPTS)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	ECO_SDC=$(SLICE_ROOT)/constraints/lpm_slice.sdc \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_SCRIPTS)/eco_vt_swap.tcl RUN_LOG_NAME_STEM=5_4_eco
	ECO_SDC=$(SLICE_ROOT)/constraints/lpm_slice.sdc ECO_ROUTING_LAYERS="M2 M6" \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_SCRIPTS)/eco_hold_buffers.tcl RUN_LOG_NAME_STEM=5_4_eco_hold
	ECO_SDC=$(SLICE_ROOT)/constraints/lpm_slice.sdc ECO_ROUTING_LAYERS="M2 M6" \
	  ECO_SPEF=$(SLICE_RESULTS)/5_4_eco_hold.spef \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_SCRIPTS)/eco_pad_access.tcl RUN_LOG_NAME_STEM=5_4_eco_pad
	test -f $@
	cp $@ $(SLICE_RESULTS)/5_route.odb
	cp $(SLICE_RESULTS)/5_4_eco.sdc $(SLICE_RESULTS)/5_route.sdc

slice-eco: slice-route $(SLICE_RESULTS)/5_4_eco.odb

slice-final: slice-eco
	$(SLICE_ORFS) finish

# ============================================================================
# Views for the top
# ============================================================================
# LEF and one Liberty file a corner, each corner in a session of its own.
# ABSTRACT_SOURCE names the stage, by default the latest of 6_final, 4_cts,
# 3_place and 3_3_place_gp, so the top can start from the placed slice and
# CI from its global placement. The three sessions run side by side.

ABSTRACT_SOURCE ?= $(firstword $(foreach stage,6_final 4_cts 3_place 3_3_place_gp,\
                     $(if $(wildcard $(SLICE_RESULTS)/$(stage).odb),$(stage))))
SLICE_VIEW_DIR  ?= $(SLICE_ROOT)/build/views/lpm_slice

slice-abstract:
	test -f $(SLICE_RESULTS)/$(ABSTRACT_SOURCE).odb
	for corner in slow fast typical; do \
	  ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) ABSTRACT_CORNER=$$corner VIEW_DIR=$(SLICE_VIEW_DIR) \
	    $(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_ROOT)/flow/lpm_slice/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner & \
	  sessions="$$sessions $$!"; \
	done; \
	status=0; \
	for session in $$sessions; do wait $$session || status=1; done; \
	exit $$status

# ============================================================================
# Checks
# ============================================================================

# CI: the flow through global placement, then the constraint, macro and
# supply checks and the floorplan and scan targets on its database.
SLICE_CHECK_ODB ?= $(SLICE_RESULTS)/3_3_place_gp.odb
SLICE_CHECK_SDC ?= $(SLICE_ROOT)/constraints/lpm_slice.sdc
SLICE_CHECK_RUN  = CHECK_ODB=$(SLICE_CHECK_ODB) CHECK_SDC=$(SLICE_CHECK_SDC) $(SLICE_ORFS) run

slice-ci: slice-gp
	$(SLICE_CHECK_RUN) RUN_SCRIPT=$(SLICE_SCRIPTS)/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks
	$(SLICE_CHECK_RUN) RUN_SCRIPT=$(SLICE_SCRIPTS)/check_targets.tcl RUN_LOG_NAME_STEM=check_targets

# The same checks on whatever database stands, without running the flow
slice-checks:
	$(SLICE_CHECK_RUN) RUN_SCRIPT=$(SLICE_SCRIPTS)/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks
	$(SLICE_CHECK_RUN) RUN_SCRIPT=$(SLICE_SCRIPTS)/check_targets.tcl RUN_LOG_NAME_STEM=check_targets

slice-targets:
	$(SLICE_CHECK_RUN) RUN_SCRIPT=$(SLICE_SCRIPTS)/check_targets.tcl RUN_LOG_NAME_STEM=check_targets
