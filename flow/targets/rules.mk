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

# ============================================================================
# M3 spacing at every edge length, both levels' GDS
# ============================================================================

# The kit's rule deck leaves out M3 gaps at edges of 36 nm or less, and
# sign-off reads only some windows of a large die. check_m3_spacing.py
# measures the manual's M3 spacing rules by edge length over the whole
# layout (m3_spacing.drc). The top's GDS holds the slices' too.
TARGETS_SLICE_GDS     ?= $(TARGETS_ROOT)/build/flow/lpm_slice/results/asap7/lpm_slice/base/6_final.gds
TARGETS_TOP_GDS       ?= $(TARGETS_ROOT)/build/flow/pangolin_lpm/results/asap7/pangolin_lpm/base/6_final.gds
M3_SPACING_THREADS    ?= 8
M3_SPACING_CHECK       = python3 $(TARGETS_ROOT)/flow/scripts/check_m3_spacing.py --threads $(M3_SPACING_THREADS)

.PHONY: m3-spacing m3-spacing-selftest

m3-spacing:
	mkdir -p $(TARGETS_WORK)
	status=0; \
	for level in slice:$(TARGETS_SLICE_GDS) top:$(TARGETS_TOP_GDS); do \
	  $(M3_SPACING_CHECK) --gds $${level#*:} --label $${level%%:*} \
	    --report $(TARGETS_WORK)/m3_spacing_$${level%%:*}.lyrdb \
	    > $(TARGETS_WORK)/m3_spacing_$${level%%:*}.log 2>&1 || status=1; \
	  cat $(TARGETS_WORK)/m3_spacing_$${level%%:*}.log; \
	  grep -q "^check_m3_spacing: PASS" $(TARGETS_WORK)/m3_spacing_$${level%%:*}.log || status=1; \
	done; \
	exit $$status

# The check must fail on a layout with one gap of each kind, with the
# expected count a rule, and pass on the same shapes at the manual's spacing.
M3_CASES := $(TARGETS_WORK)/m3_cases

m3-spacing-selftest:
	rm -rf $(M3_CASES) && mkdir -p $(M3_CASES)
	klayout -b -r $(TARGETS_ROOT)/flow/scripts/m3_spacing_cases.py -rd out=$(M3_CASES)
	test -s $(M3_CASES)/m3_bad.expect
	if $(M3_SPACING_CHECK) --gds $(M3_CASES)/m3_bad.gds --label cases_bad \
	     --report $(M3_CASES)/bad.lyrdb > $(M3_CASES)/bad.log 2>&1; then \
	  cat $(M3_CASES)/bad.log; echo "m3-spacing-selftest: FAIL the check passed the bad layout"; exit 1; \
	fi
	cat $(M3_CASES)/bad.log
	grep -q "^check_m3_spacing: FAIL cases_bad: [0-9]* markers" $(M3_CASES)/bad.log
	while read rule count; do \
	  grep -q "^check_m3_spacing: cases_bad: $$rule: $$count markers" $(M3_CASES)/bad.log \
	    || { echo "m3-spacing-selftest: FAIL $$rule: expected $$count markers"; exit 1; }; \
	done < $(M3_CASES)/m3_bad.expect
	$(M3_SPACING_CHECK) --gds $(M3_CASES)/m3_clean.gds --label cases_clean --report $(M3_CASES)/clean.lyrdb
	@echo "m3-spacing-selftest: PASS"
