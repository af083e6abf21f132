PHRAE_DDM_TIMING_MAKEFILE := $(lastword $(MAKEFILE_LIST))
PHRAE_DDM_BUILD ?= build/phrae_ddm
PHRAE_DDM_BAND_RESULTS ?= build/ddm_band/results/ihp-sg13g2/ddm_band/base
PHRAE_DDM_TIMING ?= $(PHRAE_DDM_BUILD)/timing
PHRAE_DDM_TIMING_THREADS ?= 4

# final netlists and extracted parasitics, % for the corner
PHRAE_DDM_TIMING_CHIP_NETLIST ?= $(PHRAE_DDM_BUILD)/6_final.v
PHRAE_DDM_TIMING_CHIP_SPEF ?= $(PHRAE_DDM_BUILD)/6_final_%.spef
PHRAE_DDM_TIMING_BAND_NETLIST ?= $(PHRAE_DDM_BAND_RESULTS)/6_final.v
PHRAE_DDM_TIMING_BAND_SPEF ?= $(PHRAE_DDM_BAND_RESULTS)/6_final_%.spef
PHRAE_DDM_TIMING_PARASITICS ?= extracted

# Development only: PHRAE_DDM_TIMING_INPUTS=estimate takes placed netlists and
# estimated wires from phrae_ddm-timing-estimate. Every figure is then marked
# as resting on estimates.
PHRAE_DDM_TIMING_ESTIMATE := $(PHRAE_DDM_TIMING)/estimate
PHRAE_DDM_TIMING_CHIP_ODB ?= $(PHRAE_DDM_BUILD)/3_place.odb
PHRAE_DDM_TIMING_BAND_ODB ?= $(lastword $(wildcard $(addprefix $(PHRAE_DDM_BAND_RESULTS)/,3_place.odb 4_cts.odb 5_1_grt.odb 6_final.odb)))
ifeq ($(PHRAE_DDM_TIMING_INPUTS),estimate)
PHRAE_DDM_TIMING_CHIP_NETLIST := $(PHRAE_DDM_TIMING_ESTIMATE)/phrae_ddm.v
PHRAE_DDM_TIMING_CHIP_SPEF := $(PHRAE_DDM_TIMING_ESTIMATE)/phrae_ddm.spef
PHRAE_DDM_TIMING_BAND_NETLIST := $(PHRAE_DDM_TIMING_ESTIMATE)/ddm_band.v
PHRAE_DDM_TIMING_BAND_SPEF := $(PHRAE_DDM_TIMING_ESTIMATE)/ddm_band.spef
PHRAE_DDM_TIMING_PARASITICS := estimated
endif

# One sta session: 'run NAME SCRIPT' with the shell variables mode and corner
# set. It prints the session's verdicts and fails where the script failed or
# gave none.
PHRAE_DDM_TIMING_RUN = run() { \
  log=$(PHRAE_DDM_TIMING)/logs/$$1.log; start=$$(date +%s); \
  TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_SDC=constraints/phrae_ddm/$$mode.sdc \
  TIMING_CHIP_NETLIST=$(PHRAE_DDM_TIMING_CHIP_NETLIST) TIMING_CHIP_SPEF=$(subst %,$$corner,$(PHRAE_DDM_TIMING_CHIP_SPEF)) \
  TIMING_BAND_NETLIST=$(PHRAE_DDM_TIMING_BAND_NETLIST) TIMING_BAND_SPEF=$(subst %,$$corner,$(PHRAE_DDM_TIMING_BAND_SPEF)) \
  TIMING_REPORTS=$(PHRAE_DDM_TIMING) TIMING_PARASITICS=$(PHRAE_DDM_TIMING_PARASITICS) \
    sta -no_init -no_splash -threads $(PHRAE_DDM_TIMING_THREADS) -exit $$2 > $$log 2>&1; status=$$?; \
  grep -E '^(pass|FAIL|note:) ' $$log; \
  if ! grep -qE '^(pass|FAIL) ' $$log; then \
    tail -20 $$log; echo "FAIL  $$1: no verdict, session ended with status $$status"; status=2; \
  fi; \
  echo "$$1: $$(( $$(date +%s) - start )) s, status $$status, log $$log"; \
  return $$status; \
}

.PHONY: phrae_ddm-timing phrae_ddm-flat-timing phrae_ddm-clock-report phrae_ddm-lane-report phrae_ddm-timing-estimate

# all three, every session run even after a miss
phrae_ddm-timing:
	@failed=0; \
	for target in phrae_ddm-flat-timing phrae_ddm-clock-report phrae_ddm-lane-report; do \
	  $(MAKE) --no-print-directory -f $(PHRAE_DDM_TIMING_MAKEFILE) $$target || failed=1; \
	done; \
	exit $$failed

# setup at slow, hold at slow and fast, both modes, flat across the partitions
phrae_ddm-flat-timing:
	@mkdir -p $(PHRAE_DDM_TIMING)/logs
	@$(PHRAE_DDM_TIMING_RUN); failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    run flat_$${mode}_$$corner scripts/flat_timing.tcl || failed=1; \
	  done; \
	done; \
	exit $$failed

# core_clk insertion and chip-wide skew, lane clock insertion
phrae_ddm-clock-report:
	@mkdir -p $(PHRAE_DDM_TIMING)/logs
	@$(PHRAE_DDM_TIMING_RUN); mode=func; corner=slow; run clock_func_slow scripts/clock_report.tcl

# the lane report for hand-off, from both corners
phrae_ddm-lane-report:
	@mkdir -p $(PHRAE_DDM_TIMING)/logs
	@rm -f $(PHRAE_DDM_TIMING)/lane_slow.tsv $(PHRAE_DDM_TIMING)/lane_fast.tsv $(PHRAE_DDM_TIMING)/lane_report.rst
	@$(PHRAE_DDM_TIMING_RUN); failed=0; mode=func; \
	for corner in slow fast; do \
	  run lane_$$corner scripts/lane_report.tcl || failed=1; \
	done; \
	$(or $(PYTHON),python3) scripts/lane_report.py --slow $(PHRAE_DDM_TIMING)/lane_slow.tsv \
	  --fast $(PHRAE_DDM_TIMING)/lane_fast.tsv --out $(PHRAE_DDM_TIMING)/lane_report.rst || failed=1; \
	exit $$failed

phrae_ddm-timing-estimate:
	@test -s "$(PHRAE_DDM_TIMING_CHIP_ODB)" || { echo "FAIL  no placed chip at '$(PHRAE_DDM_TIMING_CHIP_ODB)'"; exit 2; }
	@test -s "$(PHRAE_DDM_TIMING_BAND_ODB)" || { echo "FAIL  no placed partition at '$(PHRAE_DDM_TIMING_BAND_ODB)'"; exit 2; }
	@mkdir -p $(PHRAE_DDM_TIMING_ESTIMATE)
	ESTIMATE_ODB=$(PHRAE_DDM_TIMING_CHIP_ODB) ESTIMATE_SPEF=$(PHRAE_DDM_TIMING_ESTIMATE)/phrae_ddm.spef \
	  ESTIMATE_NETLIST=$(PHRAE_DDM_TIMING_ESTIMATE)/phrae_ddm.v openroad -no_init -no_splash -threads \
	  $(PHRAE_DDM_TIMING_THREADS) -exit scripts/timing_estimate.tcl > $(PHRAE_DDM_TIMING_ESTIMATE)/phrae_ddm.log 2>&1
	ESTIMATE_ODB=$(PHRAE_DDM_TIMING_BAND_ODB) ESTIMATE_SPEF=$(PHRAE_DDM_TIMING_ESTIMATE)/ddm_band.spef \
	  ESTIMATE_NETLIST=$(PHRAE_DDM_TIMING_ESTIMATE)/ddm_band.v openroad -no_init -no_splash -threads \
	  $(PHRAE_DDM_TIMING_THREADS) -exit scripts/timing_estimate.tcl > $(PHRAE_DDM_TIMING_ESTIMATE)/ddm_band.log 2>&1
