# ============================================================================
# rules.mk : design target checks on the final databases
# ============================================================================

TARGETS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TARGETS_WORK := $(TARGETS_ROOT)/build/targets

TARGETS_SLICE_ODB ?= $(TARGETS_ROOT)/build/flow/lpm_slice/results/asap7/lpm_slice/base/6_final.odb
TARGETS_TOP_ODB   ?= $(TARGETS_ROOT)/build/flow/pangolin_lpm/results/asap7/pangolin_lpm/base/6_final.odb

TARGETS_OPENROAD := openroad -threads 1 -exit -no_init

.PHONY: slvt-check gating-check

# ============================================================================
# SLVT share and clock gating, both levels
# ============================================================================

# Both levels run before the verdict, so one failure does not hide the other.
slvt-check: $(TARGETS_SLICE_ODB) $(TARGETS_TOP_ODB)
	mkdir -p $(TARGETS_WORK)
	status=0; \
	for level in slice:$(TARGETS_SLICE_ODB) top:$(TARGETS_TOP_ODB); do \
	  SLVT_ODB=$${level#*:} $(TARGETS_OPENROAD) $(TARGETS_ROOT)/flow/scripts/check_slvt.tcl \
	    > $(TARGETS_WORK)/slvt_$${level%%:*}.log 2>&1 || status=1; \
	  grep "^check_slvt:" $(TARGETS_WORK)/slvt_$${level%%:*}.log || status=1; \
	  grep -q "^check_slvt: PASS" $(TARGETS_WORK)/slvt_$${level%%:*}.log || status=1; \
	done; \
	exit $$status

gating-check: $(TARGETS_SLICE_ODB) $(TARGETS_TOP_ODB)
	mkdir -p $(TARGETS_WORK)
	status=0; \
	for level in slice:$(TARGETS_SLICE_ODB) top:$(TARGETS_TOP_ODB); do \
	  GATING_ODB=$${level#*:} $(TARGETS_OPENROAD) $(TARGETS_ROOT)/flow/scripts/check_gating.tcl \
	    > $(TARGETS_WORK)/gating_$${level%%:*}.log 2>&1 || status=1; \
	  grep "^check_gating:" $(TARGETS_WORK)/gating_$${level%%:*}.log | grep -v "ungated\|block clock pin" || status=1; \
	  grep -q "^check_gating: PASS" $(TARGETS_WORK)/gating_$${level%%:*}.log || status=1; \
	done; \
	exit $$status
