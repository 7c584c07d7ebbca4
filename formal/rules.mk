# ============================================================================
# rules.mk : formal proofs of the ring node, table port and resets
# ============================================================================

FORMAL_DIR    := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FORMAL_WORK   ?= $(BUILD)/formal
FORMAL_PYTHON ?= python3
FORMAL_YOSYS  ?= yosys
FORMAL_SBY    ?= sby

# Each proof is followed by its control, which must fail
FORMAL_MITERS := response_valid response_valid_control command_valid command_valid_control
FORMAL_PROOFS := ring_node ring_node_cut $(FORMAL_MITERS) reset_handshake reset_handshake_control

.PHONY: proofs

proofs: $(FORMAL_PROOFS:%=$(FORMAL_WORK)/%.result)
	@cat $^

# ============================================================================
# Ring node
# ============================================================================

FORMAL_RING_RTL := rtl/lpm_pkg.sv rtl/common/lpm_clock_gate.sv

$(FORMAL_WORK)/ring_node_cut/lpm_ring_node.sv: rtl/top/lpm_ring_node.sv $(FORMAL_DIR)/mutate.py
	mkdir -p $(@D)
	$(FORMAL_PYTHON) $(FORMAL_DIR)/mutate.py fifo_depth_6 $< $@

$(FORMAL_WORK)/ring_node/model.json: rtl/top/lpm_ring_node.sv
$(FORMAL_WORK)/ring_node_cut/model.json: $(FORMAL_WORK)/ring_node_cut/lpm_ring_node.sv

$(FORMAL_WORK)/ring_node/model.json $(FORMAL_WORK)/ring_node_cut/model.json: $(FORMAL_RING_RTL) \
    $(FORMAL_DIR)/ring_node.sv $(FORMAL_DIR)/cells.v $(FORMAL_DIR)/model.py
	mkdir -p $(@D)
	$(FORMAL_YOSYS) -q -l $(@D)/read.log -p "read_verilog -lib $(FORMAL_DIR)/cells.v; \
	  read_slang --top ring_node $(FORMAL_RING_RTL) $(filter %lpm_ring_node.sv,$^) $(FORMAL_DIR)/ring_node.sv; \
	  proc; flatten; opt_clean; write_json $(@D)/design.json"
	$(FORMAL_PYTHON) $(FORMAL_DIR)/model.py $(@D)/design.json $@ > $(@D)/model.log

# ============================================================================
# Table port mutants
# ============================================================================
# Each miter holds the table port as written and a copy with one line
# changed. The gate enable is compared for every change but the command
# register's reset, which raises it for one more cycle after reset.

FORMAL_MITER_RTL := rtl/lpm_pkg.sv rtl/common/lpm_clock_gate.sv rtl/common/lpm_sync.sv \
                    rtl/top/lpm_reset_ctrl.sv rtl/top/lpm_config_engine.sv rtl/slice/lpm_table_port.sv

FORMAL_CHANGE_response_valid         := response_valid_reset
FORMAL_CHANGE_response_valid_control := response_valid_never
FORMAL_CHANGE_command_valid          := command_valid_reset
FORMAL_CHANGE_command_valid_control  := command_valid_never

FORMAL_GATE_response_valid         := 1
FORMAL_GATE_response_valid_control := 1
FORMAL_GATE_command_valid          := 0
FORMAL_GATE_command_valid_control  := 0

.SECONDARY: $(FORMAL_MITERS:%=$(FORMAL_WORK)/%/lpm_table_port_mutated.sv) $(FORMAL_MITERS:%=$(FORMAL_WORK)/%/model.json)

$(FORMAL_WORK)/%/lpm_table_port_mutated.sv: rtl/slice/lpm_table_port.sv $(FORMAL_DIR)/mutate.py
	mkdir -p $(@D)
	$(FORMAL_PYTHON) $(FORMAL_DIR)/mutate.py $(FORMAL_CHANGE_$*) $< $@

$(FORMAL_WORK)/%/model.json: $(FORMAL_WORK)/%/lpm_table_port_mutated.sv $(FORMAL_MITER_RTL) \
    $(FORMAL_DIR)/table_port_miter.sv $(FORMAL_DIR)/cells.v $(FORMAL_DIR)/model.py
	$(FORMAL_YOSYS) -q -l $(@D)/read.log -p "read_verilog -lib $(FORMAL_DIR)/cells.v; \
	  read_slang --top table_port_miter -G COMPARE_GATE_ENABLE=$(FORMAL_GATE_$*) \
	    $(FORMAL_MITER_RTL) $< $(FORMAL_DIR)/table_port_miter.sv; \
	  proc; flatten; opt_clean; write_json $(@D)/design.json"
	$(FORMAL_PYTHON) $(FORMAL_DIR)/model.py $(@D)/design.json $@ --pair original mutated > $(@D)/model.log

# ============================================================================
# Reset handshake
# ============================================================================
# The RTL's synchronizer is replaced by sync_choice.sv, whose first stage
# may resolve either way.

FORMAL_HANDSHAKE_SPACING     ?= 11
FORMAL_HANDSHAKE_SPACING_MAX ?= 12

$(FORMAL_WORK)/reset_handshake_control/lpm_reset_ctrl.sv: rtl/top/lpm_reset_ctrl.sv $(FORMAL_DIR)/mutate.py
	mkdir -p $(@D)
	$(FORMAL_PYTHON) $(FORMAL_DIR)/mutate.py clear_from_hold $< $@

$(FORMAL_WORK)/reset_handshake/model.json: rtl/top/lpm_reset_ctrl.sv
$(FORMAL_WORK)/reset_handshake_control/model.json: $(FORMAL_WORK)/reset_handshake_control/lpm_reset_ctrl.sv

$(FORMAL_WORK)/reset_handshake/model.json $(FORMAL_WORK)/reset_handshake_control/model.json: \
    $(FORMAL_DIR)/reset_handshake.sv $(FORMAL_DIR)/sync_choice.sv $(FORMAL_DIR)/cells.v $(FORMAL_DIR)/model.py
	mkdir -p $(@D)
	$(FORMAL_YOSYS) -q -l $(@D)/read.log -p "read_verilog -lib $(FORMAL_DIR)/cells.v; \
	  read_slang --top reset_handshake -G RING_SPACING=$(FORMAL_HANDSHAKE_SPACING) -G RING_SPACING_MAX=$(FORMAL_HANDSHAKE_SPACING_MAX) \
	    $(filter %lpm_reset_ctrl.sv,$^) $(FORMAL_DIR)/sync_choice.sv $(FORMAL_DIR)/reset_handshake.sv; \
	  proc; flatten; opt_clean; write_json $(@D)/design.json"
	$(FORMAL_PYTHON) $(FORMAL_DIR)/model.py $(@D)/design.json $@ > $(@D)/model.log

# ============================================================================
# Runs
# ============================================================================
# sby exits with 0 only when the task ends as its .sby file expects: PASS
# for a proof, FAIL for a control. An error or a time-out fails the target.

FORMAL_JOB_ring_node               := ring_node
FORMAL_JOB_ring_node_cut           := ring_node
FORMAL_JOB_response_valid          := table_port
FORMAL_JOB_response_valid_control  := table_port
FORMAL_JOB_command_valid           := table_port
FORMAL_JOB_command_valid_control   := table_port
FORMAL_JOB_reset_handshake         := reset_handshake
FORMAL_JOB_reset_handshake_control := reset_handshake

$(FORMAL_WORK)/%.result: $(FORMAL_WORK)/%/model.json $(FORMAL_DIR)/ring_node.sby $(FORMAL_DIR)/table_port.sby \
    $(FORMAL_DIR)/reset_handshake.sby
	rm -f $@
	FORMAL_WORK=$(abspath $(FORMAL_WORK)) $(FORMAL_SBY) -f -d $(FORMAL_WORK)/$*/sby \
	  $(FORMAL_DIR)/$(FORMAL_JOB_$*).sby $* > $(FORMAL_WORK)/$*/sby.log 2>&1 \
	  || { tail -n 20 $(FORMAL_WORK)/$*/sby.log; echo "proofs: FAIL $*"; exit 1; }
	{ echo "proofs: $*"; cat $(FORMAL_WORK)/$*/model.log; \
	  grep -h "summary: \(engine_0 .* returned\|  failed\|Elapsed clock\)\|DONE" $(FORMAL_WORK)/$*/sby.log | sed 's/^.*\] /  /'; } > $@
