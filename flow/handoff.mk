HANDOFF := build/handoff
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_LANE_REPORT := $(PHRAE_DDM_TIMING)/lane_report.rst

# views for integration, from the final databases and GDS of both levels
.PHONY: handoff
handoff: $(BAND_RESULTS)/6_final.odb $(BAND_RESULTS)/6_final.gds $(BAND_VIEWS_FILES) \
  $(PHRAE_DDM_BUILD)/6_final.odb $(PHRAE_DDM_BUILD)/6_final.gds $(HANDOFF_LANE_REPORT)
	scripts/handoff.sh --band-results $(BAND_RESULTS) --band-views $(BAND_VIEWS) --chip $(PHRAE_DDM_BUILD) \
	  --lane-report $(HANDOFF_LANE_REPORT) --out $(HANDOFF) --threads $(HANDOFF_THREADS)

# The lane report of the same netlists, unless phrae_ddm-timing has just
# written it. Its status is left to that target, since a pending capture miss
# or a skew miss still writes the report, and a report that was not written
# fails the hand-off.
$(HANDOFF_LANE_REPORT): $(PHRAE_DDM_TIMING_NETLISTS) $(subst %,slow,$(PHRAE_DDM_TIMING_CHIP_SPEF)) \
  $(subst %,fast,$(PHRAE_DDM_TIMING_CHIP_SPEF)) constraints/phrae_ddm/func.sdc scripts/lane_report.tcl scripts/lane_report.py
	-$(MAKE) --no-print-directory phrae_ddm-lane-report
