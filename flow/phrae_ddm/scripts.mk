PHRAE_DDM_TIMING_MAKEFILE := $(lastword $(MAKEFILE_LIST))
PHRAE_DDM_BUILD ?= build/phrae_ddm
PHRAE_DDM_BAND_RESULTS ?= build/ddm_band/results/ihp-sg13g2/ddm_band/base
PHRAE_DDM_TIMING ?= $(PHRAE_DDM_BUILD)/timing
PHRAE_DDM_TIMING_THREADS ?= 4

# final databases and extracted parasitics, % for the corner
PHRAE_DDM_TIMING_CHIP_ODB ?= $(PHRAE_DDM_BUILD)/6_final.odb
PHRAE_DDM_TIMING_CHIP_SPEF ?= $(PHRAE_DDM_BUILD)/6_final_%.spef
PHRAE_DDM_TIMING_BAND_ODB ?= $(PHRAE_DDM_BAND_RESULTS)/6_final.odb
PHRAE_DDM_TIMING_BAND_SPEF ?= $(PHRAE_DDM_BAND_RESULTS)/6_final_%.spef
PHRAE_DDM_TIMING_CHIP_NETLIST ?= $(PHRAE_DDM_TIMING)/netlists/phrae_ddm.v
PHRAE_DDM_TIMING_BAND_NETLIST ?= $(PHRAE_DDM_TIMING)/netlists/ddm_band.v
PHRAE_DDM_TIMING_PARASITICS ?= extracted

# Development only: PHRAE_DDM_TIMING_INPUTS=estimate takes the netlists and
# estimated wires that phrae_ddm-timing-estimate writes from placed databases.
# Every figure is then marked as resting on estimates.
PHRAE_DDM_TIMING_ESTIMATE := $(PHRAE_DDM_TIMING)/estimate
PHRAE_DDM_TIMING_PLACED_CHIP ?= $(PHRAE_DDM_BUILD)/3_place.odb
PHRAE_DDM_TIMING_PLACED_BAND ?= $(lastword $(wildcard $(addprefix $(PHRAE_DDM_BAND_RESULTS)/,3_place.odb 4_cts.odb 5_1_grt.odb)))
ifeq ($(PHRAE_DDM_TIMING_INPUTS),estimate)
PHRAE_DDM_TIMING_CHIP_NETLIST := $(PHRAE_DDM_TIMING_ESTIMATE)/phrae_ddm.v
PHRAE_DDM_TIMING_CHIP_SPEF := $(PHRAE_DDM_TIMING_ESTIMATE)/phrae_ddm.spef
PHRAE_DDM_TIMING_BAND_NETLIST := $(PHRAE_DDM_TIMING_ESTIMATE)/ddm_band.v
PHRAE_DDM_TIMING_BAND_SPEF := $(PHRAE_DDM_TIMING_ESTIMATE)/ddm_band.spef
PHRAE_DDM_TIMING_PARASITICS := estimated
endif
PHRAE_DDM_TIMING_NETLISTS := $(PHRAE_DDM_TIMING_CHIP_NETLIST) $(PHRAE_DDM_TIMING_BAND_NETLIST)
PHRAE_DDM_TIMING_OPENROAD = openroad -no_init -no_splash -threads $(PHRAE_DDM_TIMING_THREADS) -exit scripts/timing_netlist.tcl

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

# Each own check's verdicts against signoff/pending: a failing key that is not
# pending fails the target, and so does a pending key under which nothing
# fails, a verdict line without a known key, or a log with no verdict.
# PHRAE_DDM_LAYOUT names the layout as sign-off does, for its own rows
# (LAYOUT/KEY) in the pending list: phrae_ddm for the whole run, and
# phrae_ddm-eco in the chip ECO's sign-off (flow/phrae_ddm/eco_final.mk).
PHRAE_DDM_LAYOUT ?= phrae_ddm
PHRAE_DDM_OWN_VERDICT = $(or $(PYTHON),python3) scripts/own_verdict.py --pending signoff/pending --layout $(PHRAE_DDM_LAYOUT)
PHRAE_DDM_FLAT_LOGS := $(foreach mode,func shift,$(foreach corner,slow fast,$(PHRAE_DDM_TIMING)/logs/flat_$(mode)_$(corner).log))
PHRAE_DDM_LANE_LOGS := $(foreach corner,slow fast,$(PHRAE_DDM_TIMING)/logs/lane_$(corner).log) \
  $(PHRAE_DDM_TIMING)/logs/lane_report.log

.PHONY: phrae_ddm-timing phrae_ddm-flat-timing phrae_ddm-clock-report phrae_ddm-lane-report phrae_ddm-timing-estimate

# all three, every session run even after a miss
phrae_ddm-timing: $(PHRAE_DDM_TIMING_NETLISTS)
	@failed=0; \
	for target in phrae_ddm-flat-timing phrae_ddm-clock-report phrae_ddm-lane-report; do \
	  $(MAKE) --no-print-directory -f $(PHRAE_DDM_TIMING_MAKEFILE) $$target || failed=1; \
	done; \
	exit $$failed

# setup at slow, hold at slow and fast, both modes, flat across the partitions
phrae_ddm-flat-timing: $(PHRAE_DDM_TIMING_NETLISTS)
	@mkdir -p $(PHRAE_DDM_TIMING)/logs
	@rm -f $(PHRAE_DDM_FLAT_LOGS)
	@$(PHRAE_DDM_TIMING_RUN); failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    run flat_$${mode}_$$corner scripts/flat_timing.tcl || failed=1; \
	  done; \
	done; \
	$(PHRAE_DDM_OWN_VERDICT) --keys flat_timing,flat_timing_lane_capture,flat_timing_partition --name "flat timing" \
	  $(PHRAE_DDM_FLAT_LOGS) || failed=1; \
	exit $$failed

# core_clk insertion and chip-wide skew, lane clock insertion
phrae_ddm-clock-report: $(PHRAE_DDM_TIMING_NETLISTS)
	@mkdir -p $(PHRAE_DDM_TIMING)/logs
	@$(PHRAE_DDM_TIMING_RUN); mode=func; corner=slow; run clock_func_slow scripts/clock_report.tcl

# the lane report for hand-off, from both corners
phrae_ddm-lane-report: $(PHRAE_DDM_TIMING_NETLISTS)
	@mkdir -p $(PHRAE_DDM_TIMING)/logs
	@rm -f $(PHRAE_DDM_TIMING)/lane_slow.tsv $(PHRAE_DDM_TIMING)/lane_fast.tsv $(PHRAE_DDM_TIMING)/lane_report.rst \
	  $(PHRAE_DDM_LANE_LOGS)
	@$(PHRAE_DDM_TIMING_RUN); failed=0; mode=func; \
	for corner in slow fast; do \
	  run lane_$$corner scripts/lane_report.tcl || failed=1; \
	done; \
	$(or $(PYTHON),python3) scripts/lane_report.py --slow $(PHRAE_DDM_TIMING)/lane_slow.tsv \
	  --fast $(PHRAE_DDM_TIMING)/lane_fast.tsv --out $(PHRAE_DDM_TIMING)/lane_report.rst \
	  > $(PHRAE_DDM_TIMING)/logs/lane_report.log 2>&1 || failed=1; \
	cat $(PHRAE_DDM_TIMING)/logs/lane_report.log; \
	$(PHRAE_DDM_OWN_VERDICT) --keys lane_report,lane_report_capture --name "lane report" \
	  $(PHRAE_DDM_LANE_LOGS) || failed=1; \
	exit $$failed

# Timing netlists from the final databases. The flow's own netlists leave out
# the antenna diodes, whose pins the extracted SPEF names. A database that does
# not exist stops the run with its name.
phrae_ddm_timing_need = $(if $(wildcard $(1)),$(1),phrae_ddm-timing-missing/$(1))
phrae_ddm-timing-missing/%:
	@echo "FAIL  cannot read $*; flat timing needs both levels' final databases and extracted SPEF"; exit 2

$(PHRAE_DDM_TIMING)/netlists/phrae_ddm.v: $(call phrae_ddm_timing_need,$(PHRAE_DDM_TIMING_CHIP_ODB))
	@mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST=$@.new $(PHRAE_DDM_TIMING_OPENROAD) > $@.log 2>&1 || { tail -20 $@.log; exit 2; }
	mv $@.new $@

$(PHRAE_DDM_TIMING)/netlists/ddm_band.v: $(call phrae_ddm_timing_need,$(PHRAE_DDM_TIMING_BAND_ODB))
	@mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST=$@.new $(PHRAE_DDM_TIMING_OPENROAD) > $@.log 2>&1 || { tail -20 $@.log; exit 2; }
	mv $@.new $@

phrae_ddm-timing-estimate:
	@test -s "$(PHRAE_DDM_TIMING_PLACED_CHIP)" || { echo "FAIL  no placed chip at '$(PHRAE_DDM_TIMING_PLACED_CHIP)'"; exit 2; }
	@test -s "$(PHRAE_DDM_TIMING_PLACED_BAND)" || { echo "FAIL  no placed partition at '$(PHRAE_DDM_TIMING_PLACED_BAND)'"; exit 2; }
	@mkdir -p $(PHRAE_DDM_TIMING_ESTIMATE)
	NETLIST_ODB=$(PHRAE_DDM_TIMING_PLACED_CHIP) NETLIST=$(PHRAE_DDM_TIMING_ESTIMATE)/phrae_ddm.v \
	  ESTIMATE_SPEF=$(PHRAE_DDM_TIMING_ESTIMATE)/phrae_ddm.spef $(PHRAE_DDM_TIMING_OPENROAD) \
	  > $(PHRAE_DDM_TIMING_ESTIMATE)/phrae_ddm.log 2>&1 || { tail -20 $(PHRAE_DDM_TIMING_ESTIMATE)/phrae_ddm.log; exit 2; }
	NETLIST_ODB=$(PHRAE_DDM_TIMING_PLACED_BAND) NETLIST=$(PHRAE_DDM_TIMING_ESTIMATE)/ddm_band.v \
	  ESTIMATE_SPEF=$(PHRAE_DDM_TIMING_ESTIMATE)/ddm_band.spef $(PHRAE_DDM_TIMING_OPENROAD) \
	  > $(PHRAE_DDM_TIMING_ESTIMATE)/ddm_band.log 2>&1 || { tail -20 $(PHRAE_DDM_TIMING_ESTIMATE)/ddm_band.log; exit 2; }
