# scan shift through every chain on gate-level netlists, and the chip's RTL
# in four states after reset
PYTHON ?= python3
SIMS_BUILD ?= build/sims

.PHONY: scan-shift-band scan-shift-chip fourstate

# BAND_ODB and CHIP_ODB name other databases than the newest stitched ones
scan-shift-band:
	$(PYTHON) scripts/scan_shift.py band --build $(SIMS_BUILD) $(if $(BAND_ODB),--band-odb $(BAND_ODB))

scan-shift-chip:
	$(PYTHON) scripts/scan_shift.py chip --build $(SIMS_BUILD) \
	  $(if $(BAND_ODB),--band-odb $(BAND_ODB)) $(if $(CHIP_ODB),--chip-odb $(CHIP_ODB))

fourstate:
	scripts/fourstate.sh $(SIMS_BUILD)
