HANDOFF := build/handoff
HANDOFF_THREADS ?= $(THREADS)

# views for integration, from the final databases and GDS of both levels
.PHONY: handoff
handoff: $(BAND_RESULTS)/6_final.odb $(BAND_RESULTS)/6_final.gds $(BAND_VIEWS_FILES) \
  $(PHRAE_DDM_BUILD)/6_final.odb $(PHRAE_DDM_BUILD)/6_final.gds
	scripts/handoff.sh --band-results $(BAND_RESULTS) --band-views $(BAND_VIEWS) --chip $(PHRAE_DDM_BUILD) \
	  --out $(HANDOFF) --threads $(HANDOFF_THREADS)
