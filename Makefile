# Phrae-DDM build and sign-off
#
# make check      the checks that CI runs (about 20 minutes)
# make signoff    every level from a clean checkout to GDS, then sign-off and the project's own scripts
# make release    make signoff, then the partition and chip ECOs on its final databases, each signed off
# make cases      regenerate tests/cases from the model

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4
export NUM_CORES := $(THREADS)

.PHONY: check cases model-test bench-band bench-chip bench-bank-pipeline bench-band-unit early-chip-synth signoff release clean \
  ddm_band-utilization phrae_ddm-floorplan-check ir-sum handoff

include flow/ddm_band/rules.mk
include flow/phrae_ddm/rules.mk
include flow/phrae_ddm/gds.mk
include tb/sims.mk
include flow/phrae_ddm/scripts.mk
include flow/handoff.mk
include flow/ddm_band/eco_final.mk
include flow/phrae_ddm/eco_final.mk

cases:
	$(PYTHON) -m model.generate_cases

model-test:
	$(PYTHON) -m pytest -q tests

# function checks of each level; the partition is tested where it stands, through the chip bench
bench-band:
	signoff run signoff/ddm_band.toml --only lock,design,bench,coverage,mutants

bench-chip:
	signoff run signoff/phrae_ddm.toml --only lock,design,bench,coverage,mutants

# bank read-modify-write pipeline alone: forwarding, saturation, arbitration
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BANK_BUILD := build/bank_tb
bench-bank-pipeline:
	mkdir -p $(BANK_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 4 \
	  --Mdir $(BANK_BUILD) -o sim --top-module bank_tb \
	  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
	  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  rtl/common/clock_gate.sv rtl/common/sram_2p_1024x32.sv rtl/top/top_arbiter.sv rtl/top/top_bank.sv \
	  tb/bank_tb.sv > $(BANK_BUILD)/build.log 2>&1 || { tail -20 $(BANK_BUILD)/build.log; exit 1; }
	$(BANK_BUILD)/sim > $(BANK_BUILD)/run.log 2>&1 || { tail -20 $(BANK_BUILD)/run.log; exit 1; }
	grep -qx 'BENCH PASS' $(BANK_BUILD)/run.log && ! grep -q 'BENCH FAIL' $(BANK_BUILD)/run.log || { tail -20 $(BANK_BUILD)/run.log; exit 1; }
	tail -3 $(BANK_BUILD)/run.log

# partition alone with the top's receive register and the bench as banks: result
# saturation, drain stall and skid buffer, res_ready in every other cycle; LANE_DROPS and ramp counters at their limit
UNIT_BUILD ?= build/h2_unit
UNIT_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 4
unit_run = $(UNIT_BUILD)/$(1)/sim $(3) > $(UNIT_BUILD)/$(1)/$(2).log 2>&1 || { tail -20 $(UNIT_BUILD)/$(1)/$(2).log; exit 1; }; \
  grep -qx 'BENCH PASS' $(UNIT_BUILD)/$(1)/$(2).log && ! grep -q 'BENCH FAIL' $(UNIT_BUILD)/$(1)/$(2).log \
  || { tail -20 $(UNIT_BUILD)/$(1)/$(2).log; exit 1; }; grep -v '^- ' $(UNIT_BUILD)/$(1)/$(2).log | tail -3
bench-band-unit:
	mkdir -p $(UNIT_BUILD)/band $(UNIT_BUILD)/counters
	verilator $(UNIT_FLAGS) --Mdir $(UNIT_BUILD)/band -o sim --top-module band_tb \
	  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  rtl/common/clock_gate.sv rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/common/sram_1p_1024x64.sv \
	  rtl/band/*.sv rtl/top/top_receive.sv tb/band_tb.sv > $(UNIT_BUILD)/band/build.log 2>&1 \
	  || { tail -20 $(UNIT_BUILD)/band/build.log; exit 1; }
	verilator $(UNIT_FLAGS) --Mdir $(UNIT_BUILD)/counters -o sim --top-module counters_tb \
	  rtl/common/sync_bit.sv rtl/front/front_drops.sv rtl/front/front_ramp_check.sv tb/counters_tb.sv \
	  > $(UNIT_BUILD)/counters/build.log 2>&1 || { tail -20 $(UNIT_BUILD)/counters/build.log; exit 1; }
	$(call unit_run,band,saturation,+test=saturation)
	$(call unit_run,band,stall,+test=stall)
	$(call unit_run,band,alternate,+test=alternate)
	$(call unit_run,counters,limits,)

# CI places only the partition, so the chip's constraints are held to the synthesized netlist
early-chip-synth: phrae_ddm-synth
	signoff run signoff/phrae_ddm.toml --early build/phrae_ddm/1_synth.v

check: model-test bench-bank-pipeline bench-band-unit bench-band bench-chip fourstate ddm_band-place ddm_band-early ddm_band-floorplan-check scan-shift-band early-chip-synth \
  phrae_ddm-floorplan-repeat

# the partition's utilization on its final database, the chip's channels, and
# the IR drop of both levels added per rail
ddm_band-utilization: $(BAND_RESULTS)/6_final.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py ddm_band $< --final

phrae_ddm-floorplan-check: $(PHRAE_DDM_BUILD)/6_final.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py phrae_ddm $<

ir-sum:
	$(PYTHON) scripts/ir_sum.py build/signoff/ddm_band/report.json build/signoff/phrae_ddm/report.json

# Every level from its sources to GDS, sign-off on each, then the project's own
# checks. Each step runs even after another has failed, and the target fails
# if any did. The partition's sign-off runs beside the chip's flow, once the
# partition's views are built, and the project's own checks beside the chip's
# sign-off; the sum of IR drop of both levels reads both sign-off reports.
# Each background step's output goes to build/logs/ and is printed when it ends.
# The hand-off follows the chip's timing scripts, whose lane report it hands over.
SIGNOFF_SCRIPTS := phrae_ddm-timing handoff fourstate scan-shift-band scan-shift-chip ddm_band-utilization \
  phrae_ddm-floorplan-check
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=
signoff:
	@mkdir -p build/logs; status=0; \
	$(MAKE) --no-print-directory ddm_band-views || exit 1; \
	{ signoff run signoff/ddm_band.toml $(SIGNOFF_FLAGS) > build/logs/signoff_ddm_band.log 2>&1; } & band=$$!; \
	if $(MAKE) --no-print-directory phrae_ddm-gds; then \
	  { signoff run signoff/phrae_ddm.toml $(SIGNOFF_FLAGS) > build/logs/signoff_phrae_ddm.log 2>&1; } & chip=$$!; \
	  for target in $(SIGNOFF_SCRIPTS); do \
	    $(MAKE) --no-print-directory $$target || { echo "make signoff: $$target failed"; status=1; }; \
	  done; \
	  wait $$chip || status=1; cat build/logs/signoff_phrae_ddm.log; \
	else \
	  echo "make signoff: phrae_ddm-gds failed"; status=1; \
	fi; \
	wait $$band || status=1; cat build/logs/signoff_ddm_band.log; \
	$(MAKE) --no-print-directory ir-sum || { echo "make signoff: ir-sum failed"; status=1; }; \
	exit $$status

# Release 1.1 as it was built: the whole run, then the partition ECO and the
# chip ECO on its final databases (flow/ddm_band/eco_final.mk,
# flow/phrae_ddm/eco_final.mk), each signed off with its own configuration.
# The whole run's status does not stop the ECOs; the release's is theirs.
release:
	-$(MAKE) --no-print-directory signoff
	@status=0; \
	$(MAKE) --no-print-directory ddm_band-eco-signoff || { echo "make release: ddm_band-eco-signoff failed"; status=1; }; \
	$(MAKE) --no-print-directory phrae_ddm-eco-signoff || { echo "make release: phrae_ddm-eco-signoff failed"; status=1; }; \
	exit $$status

clean:
	rm -rf build/ddm_band build/phrae_ddm build/signoff build/ddm_band_eco build/ddm_band_eco.stamp build/phrae_ddm_eco
