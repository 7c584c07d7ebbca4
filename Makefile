# ============================================================================
# Makefile : Pangolin-LPM build, checks and hand-off views
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
BUILD     := build
SIGNOFF   ?= signoff
JOBS      ?= 8

export FLOW_HOME

.PHONY: all check bench mutants mutants-top mutants-slice early early-slice early-top signoff signoff-summary handoff clean

all: check

# ============================================================================
# Continuous integration
# ============================================================================
# Lock, design, bench and coverage at both levels, mutants, the slice flow through
# global placement with its constraint, macro, supply, floorplan and scan
# checks, the early constraint checks of both levels, and the M3 spacing
# check on its bad and clean layouts.

check: bench mutants slice-ci early m3-spacing-selftest

# ============================================================================
# Function
# ============================================================================

bench:
	$(SIGNOFF) run signoff/pangolin_lpm.toml --only lock,design,bench,coverage -j $(JOBS) --out $(BUILD)/signoff/bench_pangolin_lpm
	$(SIGNOFF) run signoff/lpm_slice.toml --only lock,design,bench,coverage -j $(JOBS) --out $(BUILD)/signoff/bench_lpm_slice

# The top's mutants take three times the slice's, so the two levels run
# side by side, each with its own job count.
MUTANT_TOP_JOBS   ?= $(JOBS)
MUTANT_SLICE_JOBS ?= $(JOBS)

mutants: mutants-top mutants-slice

mutants-top:
	$(SIGNOFF) run signoff/pangolin_lpm.toml --only mutants -j $(MUTANT_TOP_JOBS) --out $(BUILD)/signoff/mutants_pangolin_lpm

mutants-slice:
	$(SIGNOFF) run signoff/lpm_slice.toml --only mutants -j $(MUTANT_SLICE_JOBS) --out $(BUILD)/signoff/mutants_lpm_slice

# ============================================================================
# Early constraint checks
# ============================================================================

# The top's early check ends the longest chain in CI, so it has a job
# count of its own.
EARLY_TOP_JOBS ?= $(JOBS)

early: early-slice early-top

early-slice: slice-gp
	$(SIGNOFF) run signoff/lpm_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb -j $(JOBS) --out $(BUILD)/signoff/early_lpm_slice

# The top is synthesized against the slice's views. On a clean clone they
# are written from the global placement, the last slice stage that CI runs
# (see ABSTRACT_SOURCE). The steps run one after another, because each
# needs the one before and make -j would start them together.
early-top: slice-gp
	$(MAKE) --no-print-directory slice-abstract
	$(MAKE) --no-print-directory top-synth
	$(SIGNOFF) run signoff/pangolin_lpm.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(EARLY_TOP_JOBS) --out $(BUILD)/signoff/early_pangolin_lpm

# ============================================================================
# Flow
# ============================================================================

include flow/lpm_slice/rules.mk
include flow/pangolin_lpm/rules.mk
include flow/power/rules.mk
include flow/sim/rules.mk
include flow/flat/rules.mk
include flow/targets/rules.mk
include flow/ir/rules.mk
include flow/handoff/rules.mk
include formal/rules.mk

# ============================================================================
# Layout pictures
# ============================================================================
# The pictures in runs/ are drawn from the placed and final databases of the
# runs of record, named in their titles.

SLICE_RUN_NAME ?= slice run $(HANDOFF_SLICE_RUN)
TOP_RUN_NAME   ?= top run $(HANDOFF_TOP_RUN) with slice run $(HANDOFF_SLICE_RUN)
PICTURE         = $(PYTHON_EXE) flow/scripts/layout_picture.py

.PHONY: pictures

pictures:
	$(PICTURE) --odb $(SLICE_RESULTS)/3_place.odb --png runs/lpm_slice_placed.png --title "lpm_slice, $(SLICE_RUN_NAME), placed (3_place.odb)"
	$(PICTURE) --odb $(SLICE_RESULTS)/6_final.odb --png runs/lpm_slice_routed.png --title "lpm_slice, $(SLICE_RUN_NAME), routed (6_final.odb)"
	$(PICTURE) --odb $(TOP_RESULTS)/3_place.odb --png runs/pangolin_lpm_placed.png --title "pangolin_lpm, $(TOP_RUN_NAME), placed (3_place.odb)"
	$(PICTURE) --odb $(TOP_RESULTS)/6_final.odb --png runs/pangolin_lpm_routed.png --title "pangolin_lpm, $(TOP_RUN_NAME), routed (6_final.odb)"

# ============================================================================
# Sign-off
# ============================================================================
# Both levels from the checkout to GDS, ECOs included, then the sign-off
# command at each level and the project's own checks. It takes hours and
# runs outside CI. Every step runs even when an earlier one fails, and the
# summary at the end fails unless every level says SIGNOFF PASS and every
# check of the project's own passes.

# The slice's sign-off runs beside the top flow, and the top's beside the
# project's own checks. Flat timing reads both sign-off runs' netlists and
# parasitics, so it follows the top's run.
SIGNOFF_OUT         := $(BUILD)/signoff
SIGNOFF_STEPS       := $(BUILD)/signoff/steps
SIGNOFF_SLICE_JOBS  ?= 3
SIGNOFF_TOP_THREADS ?= 12
OWN_CHECKS          := slice-clock-report top-clock-report scan-sim reset-sim reset-windows \
                       slvt-check gating-check power-final ir-maps m3-spacing
ALL_CHECKS          := $(OWN_CHECKS) flat-timing

signoff:
	mkdir -p $(SIGNOFF_STEPS)
	rm -f $(SIGNOFF_STEPS)/*.status
	$(MAKE) slice-final && $(MAKE) slice-abstract; echo $$? > $(SIGNOFF_STEPS)/slice-flow.status
	{ $(SIGNOFF) run signoff/lpm_slice.toml -j $(SIGNOFF_SLICE_JOBS) --out $(SIGNOFF_OUT)/lpm_slice \
	    > $(SIGNOFF_STEPS)/lpm_slice.log 2>&1; echo $$? > $(SIGNOFF_STEPS)/lpm_slice.status; } & \
	$(MAKE) top-final TOP_THREADS=$(SIGNOFF_TOP_THREADS); echo $$? > $(SIGNOFF_STEPS)/top-flow.status; \
	wait
	{ $(SIGNOFF) run signoff/pangolin_lpm.toml -j $(JOBS) --out $(SIGNOFF_OUT)/pangolin_lpm \
	    > $(SIGNOFF_STEPS)/pangolin_lpm.log 2>&1; echo $$? > $(SIGNOFF_STEPS)/pangolin_lpm.status; \
	  $(MAKE) flat-timing > $(SIGNOFF_STEPS)/flat-timing.log 2>&1; echo $$? > $(SIGNOFF_STEPS)/flat-timing.status; } & \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check > $(SIGNOFF_STEPS)/$$check.log 2>&1; echo $$? > $(SIGNOFF_STEPS)/$$check.status; \
	done; \
	wait
	$(MAKE) --no-print-directory signoff-summary

signoff-summary:
	@status=0; \
	for step in slice-flow top-flow; do \
	  code=$$(cat $(SIGNOFF_STEPS)/$$step.status 2>/dev/null || echo missing); \
	  [ "$$code" = 0 ] && echo "PASS  $$step" || { echo "FAIL  $$step ($$code)"; status=1; }; \
	done; \
	for level in lpm_slice pangolin_lpm; do \
	  verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_STEPS)/$$level.log 2>/dev/null | tail -n 1); \
	  echo "$${verdict:-SIGNOFF missing} ($$level)"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; \
	for check in $(ALL_CHECKS); do \
	  code=$$(cat $(SIGNOFF_STEPS)/$$check.status 2>/dev/null || echo missing); \
	  [ "$$code" = 0 ] && echo "PASS  $$check" || { echo "FAIL  $$check ($$code)"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
