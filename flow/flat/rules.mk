# ============================================================================
# rules.mk : flat timing across the slice boundary
# ============================================================================

FLAT_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# Sign-off output folders of the two levels, each holding layout/final.v and
# parasitics/CORNER.spef
FLAT_SLICE_OUT ?= build/signoff/lpm_slice
FLAT_TOP_OUT   ?= build/signoff/pangolin_lpm
FLAT_WORK      ?= build/flat

FLAT_STA       ?= sta
FLAT_FUNC_SDC  ?= constraints/pangolin_lpm.sdc
FLAT_SHIFT_SDC ?= constraints/pangolin_lpm.shift.sdc

# Loaded nets allowed without parasitics. The tree's dummy loads, which
# drive no net, are not counted.
FLAT_UNANNOTATED_MAX ?= 0

.PHONY: flat-timing

# ============================================================================
# Liberty
# ============================================================================
# Kit libraries of one corner (SS or FF) in LVT, RVT and SLVT, which the
# slice maps to, and the SRAM views without power groups. The SRAM views are
# typical only and serve both corners.

FLAT_KIT_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM

flat_libs = $(foreach vt,L R SL, \
              $(FLAT_KIT_LIBS)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
              $(FLAT_KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
              $(FLAT_KIT_LIBS)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
              $(FLAT_KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
              $(FLAT_KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz) \
            $(foreach sram,$(SLICE_SRAMS),$(SLICE_VIEWS)/$(sram).lib) \
            $(TOP_VIEWS)/fakeregfile_128x64.lib

# ============================================================================
# Sessions
# ============================================================================
# One corner and mode a session, two sessions at a time on one thread each.
# A session that stops before its summary line counts as failed.

flat_session = mkdir -p $(FLAT_WORK)/$(1)_$(2) && \
  FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC=$(3) FLAT_LIBS="$(strip $(call flat_libs,$(1)))" \
  FLAT_TOP_OUT=$(FLAT_TOP_OUT) FLAT_SLICE_OUT=$(FLAT_SLICE_OUT) FLAT_REPORTS=$(FLAT_WORK)/$(1)_$(2) \
  FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) \
  $(FLAT_STA) -threads 1 -no_init -no_splash -exit $(FLAT_DIR)/flat_timing.tcl \
  > $(FLAT_WORK)/$(1)_$(2)/flat_timing.log 2>&1

flat-timing: slice-views top-views
	rm -rf $(FLAT_WORK)
	mkdir -p $(FLAT_WORK)
	( $(call flat_session,SS,func,$(FLAT_FUNC_SDC)) ) & ( $(call flat_session,SS,shift,$(FLAT_SHIFT_SDC)) ) & wait
	( $(call flat_session,FF,func,$(FLAT_FUNC_SDC)) ) & ( $(call flat_session,FF,shift,$(FLAT_SHIFT_SDC)) ) & wait
	for session in SS_func SS_shift FF_func FF_shift; do \
	  if [ -s $(FLAT_WORK)/$$session/summary.txt ]; then cat $(FLAT_WORK)/$$session/summary.txt; \
	  else printf "%-3s %-6s FAIL (session stopped, see %s)\n" $${session%_*} $${session#*_} $(FLAT_WORK)/$$session/flat_timing.log; fi; \
	done > $(FLAT_WORK)/summary.txt
	grep -h "flat_timing: FAIL" $(FLAT_WORK)/*/flat_timing.log || true
	cat $(FLAT_WORK)/summary.txt
	! grep -q FAIL $(FLAT_WORK)/summary.txt
