# ============================================================================
# rules.mk : scan shift and four-state reset simulations
# ============================================================================

SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SIM_DIR  := $(SIM_ROOT)/flow/sim
SIM_WORK ?= $(SIM_ROOT)/build/sim

# Final netlists and the stitch reports that belong to them
SIM_SLICE_FLOW    := $(SIM_ROOT)/build/flow/lpm_slice
SIM_TOP_FLOW      := $(SIM_ROOT)/build/flow/pangolin_lpm
SIM_SLICE_NETLIST ?= $(SIM_SLICE_FLOW)/results/asap7/lpm_slice/base/6_final.v
SIM_TOP_NETLIST   ?= $(SIM_TOP_FLOW)/results/asap7/pangolin_lpm/base/6_final.v
SIM_SLICE_CHAINS  ?= $(SIM_SLICE_FLOW)/reports/asap7/lpm_slice/base/scan_chains.rpt
SIM_TOP_CHAINS    ?= $(SIM_TOP_FLOW)/reports/asap7/pangolin_lpm/base/scan_chains.rpt
SIM_SLICES        := 8

.PHONY: scan-sim reset-sim

scan-sim: $(SIM_WORK)/scan_slice.log $(SIM_WORK)/scan_block.log
	@grep -h "^scan_lengths:\|^scan-sim:" $^

reset-sim: $(SIM_WORK)/reset_slice.log $(SIM_WORK)/reset_block.log
	@grep -h "^reset-sim:" $^ | grep -v "^reset-sim: NOTE"

# A missing input stops the run with a FAIL line instead of a make error
SIM_INPUTS := $(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST) $(SIM_SLICE_CHAINS) $(SIM_TOP_CHAINS)

$(filter-out $(wildcard $(SIM_INPUTS)),$(SIM_INPUTS)):
	@echo "FAIL $@ does not exist"
	@exit 1

# Naming other inputs rebuilds everything, whatever the files' dates
$(SIM_WORK)/inputs.txt: FORCE
	@mkdir -p $(SIM_WORK)
	@echo $(SIM_INPUTS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: FORCE
FORCE:

# ============================================================================
# Cell models
# ============================================================================

# The kit's models are read at run time. The power flow's script puts the
# four-state flop models in place of the kit's and adds the LVT and SLVT
# names.
SIM_CELL_DIR    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELL_MODELS := $(SIM_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
                   $(SIM_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                   $(SIM_CELL_DIR)/asap7sc7p5t_OA_RVT_TT_201020.v \
                   $(SIM_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                   $(SIM_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                   $(SIM_CELL_DIR)/empty.v

$(SIM_WORK)/cells.v: $(SIM_WORK)/inputs.txt $(SIM_CELL_MODELS) $(SIM_DIR)/four_state_flops.v $(SIM_ROOT)/flow/power/cell_models.tcl
	mkdir -p $(SIM_WORK)
	tclsh $(SIM_ROOT)/flow/power/cell_models.tcl $@ $(SIM_DIR)/four_state_flops.v $(SIM_CELL_MODELS)

SIM_MACROS      := $(wildcard $(SIM_ROOT)/models/*.v)
SIM_SLICE_FILES := $(SIM_SLICE_NETLIST) $(SIM_MACROS) $(SIM_WORK)/cells.v
SIM_BLOCK_FILES := $(SIM_TOP_NETLIST) $(SIM_SLICE_FILES)

# The kit's specify blocks are left out, and Icarus says so for each one
SIM_IVERILOG := iverilog -g2012 -gno-specify -Wno-timescale

# ============================================================================
# Scan shift
# ============================================================================

$(SIM_WORK)/slice_lengths.txt: $(SIM_WORK)/inputs.txt $(SIM_SLICE_CHAINS) $(SIM_DIR)/scan_lengths.tcl
	mkdir -p $(SIM_WORK)
	tclsh $(SIM_DIR)/scan_lengths.tcl $@ $(SIM_SLICE_CHAINS) > $@.log || { cat $@.log; exit 1; }

$(SIM_WORK)/block_lengths.txt: $(SIM_WORK)/inputs.txt $(SIM_SLICE_CHAINS) $(SIM_TOP_CHAINS) $(SIM_DIR)/scan_lengths.tcl
	mkdir -p $(SIM_WORK)
	tclsh $(SIM_DIR)/scan_lengths.tcl $@ $(SIM_SLICE_CHAINS) $(SIM_TOP_CHAINS) $(SIM_SLICES) > $@.log || { cat $@.log; exit 1; }

$(SIM_WORK)/scan_slice.vvp: $(SIM_DIR)/scan_shift.sv $(SIM_SLICE_FILES)
	$(SIM_IVERILOG) -s scan_shift -o $@ $^ > $@.log 2>&1 || { tail -20 $@.log; echo "scan-sim: FAIL slice does not compile"; exit 1; }

$(SIM_WORK)/scan_block.vvp: $(SIM_DIR)/scan_shift.sv $(SIM_BLOCK_FILES)
	$(SIM_IVERILOG) -DBLOCK -s scan_shift -o $@ $^ > $@.log 2>&1 || { tail -20 $@.log; echo "scan-sim: FAIL block does not compile"; exit 1; }

$(SIM_WORK)/scan_%.log: $(SIM_WORK)/scan_%.vvp $(SIM_WORK)/%_lengths.txt
	{ cat $(SIM_WORK)/$*_lengths.txt.log; vvp -n $< +lengths=$(SIM_WORK)/$*_lengths.txt; } > $@.tmp 2>&1 || true
	grep "^scan-sim:" $@.tmp || { tail -20 $@.tmp; echo "scan-sim: FAIL $* gave no verdict"; exit 1; }
	grep -q "^scan-sim: PASS $*$$" $@.tmp
	mv $@.tmp $@

# ============================================================================
# Four-state reset
# ============================================================================

$(SIM_WORK)/slice/reset_flops.svh: $(SIM_WORK)/inputs.txt $(SIM_SLICE_NETLIST) $(SIM_DIR)/reset_flops.tcl
	mkdir -p $(dir $@)
	tclsh $(SIM_DIR)/reset_flops.tcl $@ $(SIM_SLICE_NETLIST)

$(SIM_WORK)/block/reset_flops.svh: $(SIM_WORK)/inputs.txt $(SIM_TOP_NETLIST) $(SIM_SLICE_NETLIST) $(SIM_DIR)/reset_flops.tcl
	mkdir -p $(dir $@)
	tclsh $(SIM_DIR)/reset_flops.tcl $@ $(SIM_TOP_NETLIST) $(SIM_SLICE_NETLIST) $(SIM_SLICES)

$(SIM_WORK)/reset_slice.vvp: $(SIM_DIR)/reset_check.sv $(SIM_SLICE_FILES) $(SIM_WORK)/slice/reset_flops.svh
	$(SIM_IVERILOG) -I$(SIM_WORK)/slice -s reset_check -o $@ $(filter-out %.svh,$^) > $@.log 2>&1 || { tail -20 $@.log; echo "reset-sim: FAIL slice does not compile"; exit 1; }

$(SIM_WORK)/reset_block.vvp: $(SIM_DIR)/reset_check.sv $(SIM_BLOCK_FILES) $(SIM_WORK)/block/reset_flops.svh
	$(SIM_IVERILOG) -I$(SIM_WORK)/block -DBLOCK -s reset_check -o $@ $(filter-out %.svh,$^) > $@.log 2>&1 || { tail -20 $@.log; echo "reset-sim: FAIL block does not compile"; exit 1; }

# A trace of the ports of the top and of each slice is written with
# vvp -n build/sim/reset_block.vvp +vcd=FILE
$(SIM_WORK)/reset_%.log: $(SIM_WORK)/reset_%.vvp
	vvp -n $< > $@.tmp 2>&1 || true
	grep "^reset-sim:" $@.tmp || { tail -20 $@.tmp; echo "reset-sim: FAIL $* gave no verdict"; exit 1; }
	grep -q "^reset-sim: PASS $*$$" $@.tmp
	mv $@.tmp $@

# ============================================================================
# Ring discard windows of the reset controller
# ============================================================================
# The controller's RTL with its own synchronizers, and with every
# synchronizer a cycle late, against the windows of the interface document,
# section 10 (15 ring cycles after rst_n, 10 after ring_rst_n).

.PHONY: reset-windows

SIM_WINDOW_CORE ?= 15
SIM_WINDOW_RING ?= 10

SIM_WINDOW_RTL := $(SIM_ROOT)/rtl/top/lpm_reset_ctrl.sv $(SIM_DIR)/reset_windows.sv

$(SIM_WORK)/windows_on_time.vvp: $(SIM_ROOT)/rtl/common/lpm_sync.sv $(SIM_WINDOW_RTL)
	mkdir -p $(@D)
	$(SIM_IVERILOG) -s reset_windows -o $@ $^

$(SIM_WORK)/windows_late.vvp: $(SIM_DIR)/sync_late.sv $(SIM_WINDOW_RTL)
	mkdir -p $(@D)
	$(SIM_IVERILOG) -s reset_windows -o $@ $^

reset-windows: $(SIM_WORK)/windows_on_time.vvp $(SIM_WORK)/windows_late.vvp
	sh $(SIM_DIR)/reset_windows.sh $(SIM_WORK) $(SIM_WINDOW_CORE) $(SIM_WINDOW_RING) $^
