# ============================================================================
# rules.mk : static IR-drop maps of both levels
# ============================================================================

IR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
IR_DIR  := $(IR_ROOT)/flow/ir
IR_WORK ?= $(IR_ROOT)/build/ir

IR_SLICE_ODB  ?= $(IR_ROOT)/build/flow/lpm_slice/results/asap7/lpm_slice/base/6_final.odb
IR_TOP_ODB    ?= $(IR_ROOT)/build/flow/pangolin_lpm/results/asap7/pangolin_lpm/base/6_final.odb
IR_SLICE_SPEF ?= $(basename $(IR_SLICE_ODB)).spef
IR_TOP_SPEF   ?= $(basename $(IR_TOP_ODB)).spef

# Activity of the bench's workload run: the final netlists' trace where it
# exists, else the synthesized netlists'. Empty falls back to a global
# activity (full_load.tcl).
IR_SAIF  ?= $(firstword $(wildcard $(IR_ROOT)/build/power/final/workload.saif) \
                        $(wildcard $(IR_ROOT)/build/power/workload.saif))
IR_SCOPE ?= power_window/tb/dut

IR_SCALE   ?= 1.25
IR_THREADS ?= 2
IR_PYTHON  ?= python3

IR_OPENROAD = openroad -threads $(IR_THREADS) -exit -no_init

.PHONY: ir-maps

# ----------------------------------------------------------------------------
# Maps
# ----------------------------------------------------------------------------

# Order: loads of both levels, the top (which also writes where its straps
# feed each slice), then the slice fed at those points, maps and the sum.
# Each step stops the target with its own FAIL line or the log's tail.
IR_STEP = run() { log=$$1; shift; "$$@" > $$log 2>&1 && grep -q "$$IR_DONE" $$log || \
            { grep -h FAIL $$log || tail -5 $$log; echo "ir-maps: FAIL in $$log"; exit 1; }; }

ir-maps:
	rm -rf $(IR_WORK)
	mkdir -p $(IR_WORK)/lpm_slice $(IR_WORK)/pangolin_lpm
	@echo "ir-maps: slice $(IR_SLICE_ODB)"
	@echo "ir-maps: top   $(IR_TOP_ODB)"
	@echo "ir-maps: activity $(or $(IR_SAIF),none)"
	@cd $(IR_ROOT) && $(IR_STEP); IR_DONE="full_load: wrote"; export IR_SAIF="$(IR_SAIF)" IR_SCOPE=$(IR_SCOPE); \
	  IR_LEVEL=lpm_slice IR_ODB=$(IR_SLICE_ODB) IR_SPEF=$(IR_SLICE_SPEF) IR_OUT=$(IR_WORK)/lpm_slice \
	    run $(IR_WORK)/lpm_slice/full_load.log $(IR_OPENROAD) $(IR_DIR)/full_load.tcl; \
	  IR_LEVEL=pangolin_lpm IR_ODB=$(IR_TOP_ODB) IR_SPEF=$(IR_TOP_SPEF) IR_OUT=$(IR_WORK)/pangolin_lpm \
	    run $(IR_WORK)/pangolin_lpm/full_load.log $(IR_OPENROAD) $(IR_DIR)/full_load.tcl; \
	  grep -h "^full_load:" $(IR_WORK)/*/full_load.log
	@cd $(IR_ROOT) && $(IR_STEP); IR_DONE="ir_maps: .* VSS worst"; \
	  export IR_SLICES=$(IR_WORK)/lpm_slice/totals.tsv IR_FEEDS=$(IR_WORK)/slice_feeds.tsv IR_SCALE=$(IR_SCALE); \
	  IR_LEVEL=pangolin_lpm IR_ODB=$(IR_TOP_ODB) IR_OUT=$(IR_WORK)/pangolin_lpm \
	    IR_LOADS=$(IR_WORK)/pangolin_lpm/load.tsv \
	    run $(IR_WORK)/pangolin_lpm/ir_maps.log $(IR_OPENROAD) $(IR_DIR)/ir_maps.tcl; \
	  IR_LEVEL=lpm_slice IR_ODB=$(IR_SLICE_ODB) IR_OUT=$(IR_WORK)/lpm_slice \
	    IR_LOADS=$(IR_WORK)/lpm_slice/load.tsv \
	    run $(IR_WORK)/lpm_slice/ir_maps.log $(IR_OPENROAD) $(IR_DIR)/ir_maps.tcl; \
	  grep -h "^ir_maps:" $(IR_WORK)/pangolin_lpm/ir_maps.log $(IR_WORK)/lpm_slice/ir_maps.log
	@for level in lpm_slice pangolin_lpm; do for net in VDD VSS; do \
	  $(IR_PYTHON) $(IR_DIR)/draw_map.py $(IR_WORK)/$$level/$$net.voltage.csv $(IR_WORK)/$$level/$$net.vsrc \
	    $(IR_WORK)/$$level/result.tsv $$net $(IR_WORK)/$$level/$$net.png || exit 1; \
	done; done
	@cd $(IR_ROOT) && tclsh $(IR_DIR)/ir_summary.tcl $(IR_WORK) $(IR_WORK)/summary.txt
