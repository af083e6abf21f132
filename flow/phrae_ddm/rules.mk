PHRAE_DDM_FLOW := flow/phrae_ddm
PHRAE_DDM_BUILD := build/phrae_ddm
PHRAE_DDM_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/front/*.sv rtl/link/*.sv rtl/band/*.sv rtl/top/*.sv))
PHRAE_DDM_SDC ?= constraints/phrae_ddm/func.sdc
# thread counts, fixed: the placer and router repeat a run exactly only at the same count
PHRAE_DDM_THREADS := 8
PHRAE_DDM_ROUTE_THREADS := 12

# margins of the repair on the extracted routes (ns): routing again moved the
# worst setup by up to 0.15 ns and the worst hold by up to 0.05 ns from what
# the repair had reckoned, in two trials with 0.1 and 0.05 (runs/chip_eco_1.rst)
PHRAE_DDM_ECO_SETUP_MARGIN ?= 0.2
PHRAE_DDM_ECO_HOLD_MARGIN ?= 0.1
# repair passes, each with its own routing and extraction: up to three that
# balance the clock on the extraction, then up to three that repair timing
# (the sixth routed chip needed two after two clock passes)
PHRAE_DDM_ECO_PASSES ?= 6

# mean insertion of the partition's own tree at the slow corner, as it stands in
# the chip: 1.65 ns from the partition's clock pin to its registers' mean on
# the extracted routes of runs/chip_route_7.rst (flat timing against the pin's
# arrival in the chip's own session), where the partition's own report gives
# 1.92 ns behind the buf_4 that its constraints put on the clock port; the
# chip's buf_16 trunk drives the pin with a sharper edge
PHRAE_DDM_BAND_LATENCY ?= 1.65
# latest core clock arrival that the balancing aims at: 5.9 ns less 5% late derate
PHRAE_DDM_CLOCK_CEILING ?= 5.6

# partition views: the routed partition's own, from extracted parasitics, or
# else written here from its newest database before that
PHRAE_DDM_VIEWS ?= $(PHRAE_DDM_BUILD)/views
PHRAE_DDM_BAND_RESULTS ?= build/ddm_band/results/ihp-sg13g2/ddm_band/base
PHRAE_DDM_BAND_ROUTED_VIEWS ?= build/ddm_band/views
PHRAE_DDM_BAND_ODB ?= $(firstword $(wildcard $(addprefix $(PHRAE_DDM_BAND_RESULTS)/,6_final.odb 5_1_grt.odb 4_cts.odb 3_place.odb 3_2_scan.odb 3_1_global.odb 2_3_grid.odb)))
PHRAE_DDM_BAND_SDC ?= constraints/ddm_band/func.sdc
PHRAE_DDM_BAND_VIEWS := $(addprefix $(PHRAE_DDM_VIEWS)/,ddm_band.lef ddm_band_slow.lib ddm_band_typ.lib ddm_band_fast.lib)

PHRAE_DDM_ENV = PHRAE_DDM_BUILD=$(PHRAE_DDM_BUILD) PHRAE_DDM_FLOW=$(PHRAE_DDM_FLOW) \
  PHRAE_DDM_VIEWS=$(PHRAE_DDM_VIEWS) PHRAE_DDM_SDC=$(PHRAE_DDM_SDC)
PHRAE_DDM_OPENROAD = $(PHRAE_DDM_ENV) openroad -exit -no_init -no_splash -threads $(PHRAE_DDM_THREADS)

PHRAE_DDM_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(PHRAE_DDM_FLOW)/config.mk) WORK_HOME=$(abspath $(PHRAE_DDM_BUILD)) \
  RESULTS_DIR=$(abspath $(PHRAE_DDM_BUILD)) LOG_DIR=$(abspath $(PHRAE_DDM_BUILD)/logs) \
  REPORTS_DIR=$(abspath $(PHRAE_DDM_BUILD)/reports) OBJECTS_DIR=$(abspath $(PHRAE_DDM_BUILD)/objects) \
  PHRAE_DDM_RTL="$(abspath $(PHRAE_DDM_RTL))" PHRAE_DDM_SDC=$(abspath $(PHRAE_DDM_SDC))

# one openroad session (stage, script, settings), logged and timed
define phrae_ddm_run
	@mkdir -p $(PHRAE_DDM_BUILD)/logs
	@echo "phrae_ddm: $(1)"
	@start=$$(date +%s); \
	if $(3) $(PHRAE_DDM_OPENROAD) $(2) > $(PHRAE_DDM_BUILD)/logs/$(1).log 2>&1; then \
	  echo "phrae_ddm: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(PHRAE_DDM_BUILD)/logs/times.log; \
	else \
	  tail -40 $(PHRAE_DDM_BUILD)/logs/$(1).log; echo "phrae_ddm: $(1) failed"; exit 1; \
	fi
endef

# content stamps: a stamp is rewritten only when the digest of its inputs changes,
# so a stage reruns on changed content and never on a touched date
define phrae_ddm_stamp
$(PHRAE_DDM_BUILD)/stamps/$(1): $(2) phrae_ddm-force
	@mkdir -p $$(@D)
	@{ sha256sum $(2) $(3) && echo '$(4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

PHRAE_DDM_READ := $(addprefix $(PHRAE_DDM_FLOW)/,read.tcl wire_rc.tcl channels.tcl)

$(eval $(call phrae_ddm_stamp,synth,,$(PHRAE_DDM_RTL) $(PHRAE_DDM_FLOW)/config.mk $(PHRAE_DDM_FLOW)/synth_canonicalize.tcl,$(PHRAE_DDM_RTL)))
$(eval $(call phrae_ddm_stamp,views,,$(PHRAE_DDM_BAND_ODB) $(PHRAE_DDM_BAND_SDC) $(PHRAE_DDM_FLOW)/views.tcl $(wildcard $(PHRAE_DDM_BAND_ROUTED_VIEWS)/ddm_band*),$(PHRAE_DDM_BAND_ODB)))
$(eval $(call phrae_ddm_stamp,floorplan,$(PHRAE_DDM_BUILD)/1_synth.v $(PHRAE_DDM_BAND_VIEWS),$(PHRAE_DDM_READ) $(PHRAE_DDM_SDC) $(addprefix $(PHRAE_DDM_FLOW)/,floorplan.tcl pad_ring.tcl)))
$(eval $(call phrae_ddm_stamp,pdn,$(PHRAE_DDM_BUILD)/2_1_floorplan.odb,$(PHRAE_DDM_READ) $(PHRAE_DDM_FLOW)/pdn.tcl))
$(eval $(call phrae_ddm_stamp,scan,$(PHRAE_DDM_BUILD)/3_place.odb,$(PHRAE_DDM_READ) $(PHRAE_DDM_SDC) $(addprefix $(PHRAE_DDM_FLOW)/,scan_chains.tcl report.tcl)))
$(eval $(call phrae_ddm_stamp,cts,$(PHRAE_DDM_BUILD)/3_2_scan.odb $(PHRAE_DDM_BUILD)/reports/3_2_scan_chains.txt,$(PHRAE_DDM_READ) $(PHRAE_DDM_SDC) $(addprefix $(PHRAE_DDM_FLOW)/,cts.tcl balance.tcl report.tcl),PHRAE_DDM_BAND_LATENCY=$(PHRAE_DDM_BAND_LATENCY) PHRAE_DDM_CLOCK_CEILING=$(PHRAE_DDM_CLOCK_CEILING)))
$(eval $(call phrae_ddm_stamp,lane,$(PHRAE_DDM_BUILD)/4_cts.odb,$(PHRAE_DDM_READ) $(PHRAE_DDM_SDC) flow/lane_capture/design_2.tcl flow/lane_capture/design_3.tcl))
$(eval $(call phrae_ddm_stamp,grt,$(PHRAE_DDM_BUILD)/4_2_lane.odb,$(PHRAE_DDM_READ) $(PHRAE_DDM_SDC) $(addprefix $(PHRAE_DDM_FLOW)/,global_route.tcl report.tcl)))
$(eval $(call phrae_ddm_stamp,route,$(PHRAE_DDM_BUILD)/5_1_grt.odb,$(PHRAE_DDM_READ) $(PHRAE_DDM_SDC) $(PHRAE_DDM_FLOW)/detail_route.tcl))
$(eval $(call phrae_ddm_stamp,eco,$(PHRAE_DDM_BUILD)/5_2_route.odb,$(PHRAE_DDM_READ) $(PHRAE_DDM_SDC) $(addprefix $(PHRAE_DDM_FLOW)/,eco.tcl eco_pass.tcl net_edits.tcl balance.tcl report.tcl access.tcl clock_coupling.py) flow/ddm_band/extract.tcl $(PHRAE_DDM_FLOW)/extract.tcl,PHRAE_DDM_ECO_SETUP_MARGIN=$(PHRAE_DDM_ECO_SETUP_MARGIN) PHRAE_DDM_BAND_LATENCY=$(PHRAE_DDM_BAND_LATENCY) PHRAE_DDM_CLOCK_CEILING=$(PHRAE_DDM_CLOCK_CEILING) PHRAE_DDM_ECO_HOLD_MARGIN=$(PHRAE_DDM_ECO_HOLD_MARGIN) PHRAE_DDM_ECO_PASSES=$(PHRAE_DDM_ECO_PASSES)))
$(eval $(call phrae_ddm_stamp,connect,$(PHRAE_DDM_BUILD)/5_3_eco.odb,$(PHRAE_DDM_READ) $(PHRAE_DDM_SDC) $(PHRAE_DDM_FLOW)/connect.tcl flow/ddm_band/extract.tcl $(PHRAE_DDM_FLOW)/extract.tcl))
$(eval $(call phrae_ddm_stamp,final,$(PHRAE_DDM_BUILD)/5_4_connect.odb,$(PHRAE_DDM_READ) $(PHRAE_DDM_SDC) $(addprefix $(PHRAE_DDM_FLOW)/,finish.tcl report.tcl) flow/ddm_band/extract.tcl))
$(eval $(call phrae_ddm_stamp,place,$(PHRAE_DDM_BUILD)/2_2_pdn.odb,$(PHRAE_DDM_READ) $(PHRAE_DDM_SDC) $(addprefix $(PHRAE_DDM_FLOW)/,place.tcl report.tcl) flow/common/ties.tcl))

.PHONY: phrae_ddm-synth phrae_ddm-views phrae_ddm-floorplan phrae_ddm-place phrae_ddm-scan phrae_ddm-cts phrae_ddm-grt phrae_ddm-route phrae_ddm-early phrae_ddm-force
phrae_ddm-force:

phrae_ddm-synth: $(PHRAE_DDM_BUILD)/1_synth.v
phrae_ddm-views: $(PHRAE_DDM_BAND_VIEWS)
phrae_ddm-floorplan: $(PHRAE_DDM_BUILD)/2_2_pdn.odb
phrae_ddm-place: $(PHRAE_DDM_BUILD)/3_place.odb $(PHRAE_DDM_BUILD)/phrae_ddm.png
phrae_ddm-scan: $(PHRAE_DDM_BUILD)/reports/3_2_scan_chains.txt
phrae_ddm-cts: $(PHRAE_DDM_BUILD)/4_cts.odb
phrae_ddm-grt: $(PHRAE_DDM_BUILD)/5_1_grt.odb
phrae_ddm-route: $(PHRAE_DDM_BUILD)/6_final.odb

# synthesis: the stock Yosys script, the partition a black box
$(PHRAE_DDM_BUILD)/1_synth.v: $(PHRAE_DDM_BUILD)/stamps/synth
	@mkdir -p $(PHRAE_DDM_BUILD)/logs
	@echo "phrae_ddm: synth"
	@start=$$(date +%s); \
	$(PHRAE_DDM_ORFS) do-yosys-canonicalize do-yosys > $(PHRAE_DDM_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -40 $(PHRAE_DDM_BUILD)/logs/1_synth.log; exit 1; }; \
	echo "phrae_ddm: synth took $$(( $$(date +%s) - start )) s" | tee -a $(PHRAE_DDM_BUILD)/logs/times.log
	cp $(PHRAE_DDM_BUILD)/1_2_yosys.v $@

# partition views, one corner a session; sign-off also times the typical corner
$(PHRAE_DDM_BAND_VIEWS) &: $(PHRAE_DDM_BUILD)/stamps/views
	@test -n "$(PHRAE_DDM_BAND_ODB)" || { echo "phrae_ddm: no placed or floorplanned partition in build/ddm_band"; exit 1; }
	@mkdir -p $(PHRAE_DDM_VIEWS)
	if [ "$(notdir $(PHRAE_DDM_BAND_ODB))" = 6_final.odb ]; then \
	  for file in ddm_band.lef ddm_band_slow.lib ddm_band_typ.lib ddm_band_fast.lib; do \
	    cp $(PHRAE_DDM_BAND_ROUTED_VIEWS)/$$file $(PHRAE_DDM_VIEWS)/$$file || exit 1; \
	  done; \
	else \
	  $(MAKE) --no-print-directory phrae_ddm-placed-views; \
	fi

.PHONY: phrae_ddm-placed-views
phrae_ddm-placed-views:
	@mkdir -p $(PHRAE_DDM_VIEWS)
	grep -v '^ *set_driving_cell' $(PHRAE_DDM_BAND_SDC) > $(PHRAE_DDM_VIEWS)/ddm_band.sdc
	$(call phrae_ddm_run,views_slow,$(PHRAE_DDM_FLOW)/views.tcl,BAND_ODB=$(PHRAE_DDM_BAND_ODB) VIEW_CORNER=slow)
	$(call phrae_ddm_run,views_typ,$(PHRAE_DDM_FLOW)/views.tcl,BAND_ODB=$(PHRAE_DDM_BAND_ODB) VIEW_CORNER=typ)
	$(call phrae_ddm_run,views_fast,$(PHRAE_DDM_FLOW)/views.tcl,BAND_ODB=$(PHRAE_DDM_BAND_ODB) VIEW_CORNER=fast)

$(PHRAE_DDM_BUILD)/2_1_floorplan.odb: $(PHRAE_DDM_BUILD)/stamps/floorplan
	$(call phrae_ddm_run,2_1_floorplan,$(PHRAE_DDM_FLOW)/floorplan.tcl)

$(PHRAE_DDM_BUILD)/2_2_pdn.odb: $(PHRAE_DDM_BUILD)/stamps/pdn
	$(call phrae_ddm_run,2_2_pdn,$(PHRAE_DDM_FLOW)/pdn.tcl)

$(PHRAE_DDM_BUILD)/3_place.odb: $(PHRAE_DDM_BUILD)/stamps/place
	$(call phrae_ddm_run,3_place,$(PHRAE_DDM_FLOW)/place.tcl)

# the top's two scan chains, stitched by location and walked from pad to pad
$(PHRAE_DDM_BUILD)/3_2_scan.odb $(PHRAE_DDM_BUILD)/3_2_scan.chains &: $(PHRAE_DDM_BUILD)/stamps/scan
	$(call phrae_ddm_run,3_2_scan,$(PHRAE_DDM_FLOW)/scan_chains.tcl)

$(PHRAE_DDM_BUILD)/reports/3_2_scan_chains.txt: $(PHRAE_DDM_BUILD)/3_2_scan.odb $(PHRAE_DDM_BUILD)/3_2_scan.chains \
  $(PHRAE_DDM_FLOW)/check_chains.tcl
	$(call phrae_ddm_run,3_2_scan_check,$(PHRAE_DDM_FLOW)/check_chains.tcl)
	cp $(PHRAE_DDM_BUILD)/logs/3_2_scan_check.log $@

# clock trees, the top's core clock branch delayed to the partitions' registers
$(PHRAE_DDM_BUILD)/4_cts.odb: $(PHRAE_DDM_BUILD)/stamps/cts
	$(call phrae_ddm_run,4_cts,$(PHRAE_DDM_FLOW)/cts.tcl,PHRAE_DDM_BAND_LATENCY=$(PHRAE_DDM_BAND_LATENCY) PHRAE_DDM_CLOCK_CEILING=$(PHRAE_DDM_CLOCK_CEILING))

# lane capture design 3 on the clock tree's database
$(PHRAE_DDM_BUILD)/4_2_lane.odb: $(PHRAE_DDM_BUILD)/stamps/lane
	$(call phrae_ddm_run,4_2_lane,flow/lane_capture/design_3.tcl,LANE_DESIGN_INPUT=$(PHRAE_DDM_BUILD)/4_cts.odb LANE_DESIGN_OUTPUT=$(PHRAE_DDM_BUILD)/4_2_lane.odb)

# global routing with the partitions' edge diodes, detailed routing, final database
$(PHRAE_DDM_BUILD)/5_1_grt.odb: $(PHRAE_DDM_BUILD)/stamps/grt
	$(call phrae_ddm_run,5_1_grt,$(PHRAE_DDM_FLOW)/global_route.tcl)

$(PHRAE_DDM_BUILD)/5_2_route.odb: $(PHRAE_DDM_BUILD)/stamps/route
	$(call phrae_ddm_run,5_2_route,$(PHRAE_DDM_FLOW)/detail_route.tcl,PHRAE_DDM_ROUTE_THREADS=$(PHRAE_DDM_ROUTE_THREADS))

# repair on the extracted routes, in passes that route the changed nets again
$(PHRAE_DDM_BUILD)/5_3_eco.odb: $(PHRAE_DDM_BUILD)/stamps/eco
	$(call phrae_ddm_run,5_3_eco,$(PHRAE_DDM_FLOW)/eco.tcl,PHRAE_DDM_ROUTE_THREADS=$(PHRAE_DDM_ROUTE_THREADS) PHRAE_DDM_BAND_LATENCY=$(PHRAE_DDM_BAND_LATENCY) PHRAE_DDM_CLOCK_CEILING=$(PHRAE_DDM_CLOCK_CEILING) PHRAE_DDM_ECO_SETUP_MARGIN=$(PHRAE_DDM_ECO_SETUP_MARGIN) PHRAE_DDM_ECO_HOLD_MARGIN=$(PHRAE_DDM_ECO_HOLD_MARGIN) PHRAE_DDM_ECO_PASSES=$(PHRAE_DDM_ECO_PASSES))

# pins that the repair's reroute left open, found on the extraction and routed again
$(PHRAE_DDM_BUILD)/5_4_connect.odb: $(PHRAE_DDM_BUILD)/stamps/connect
	$(call phrae_ddm_run,5_4_connect,$(PHRAE_DDM_FLOW)/connect.tcl,PHRAE_DDM_ROUTE_THREADS=$(PHRAE_DDM_ROUTE_THREADS))

$(PHRAE_DDM_BUILD)/6_final.odb: $(PHRAE_DDM_BUILD)/stamps/final
	$(call phrae_ddm_run,6_final,$(PHRAE_DDM_FLOW)/finish.tcl)

# layout picture for the README
$(PHRAE_DDM_BUILD)/phrae_ddm.png: $(PHRAE_DDM_BUILD)/3_place.odb $(PHRAE_DDM_FLOW)/picture.py
	klayout -zz -r $(PHRAE_DDM_FLOW)/picture.py -rd boxes=$(PHRAE_DDM_BUILD)/3_place.boxes -rd out=$@ -rd width_px=900

# constraints and taps on the placed chip, both modes
phrae_ddm-early: $(PHRAE_DDM_BUILD)/3_place.odb
	signoff run signoff/phrae_ddm.toml --early $<

# The floorplan stage twice on the same input, in two folders whose names have
# the same length, the second under one more environment variable and another
# threshold for the allocator's mapped blocks, which move the session's heap:
# the two databases must be equal byte for byte. An order taken from database
# handles, which spell memory addresses, fails it.
PHRAE_DDM_REPEAT := build/phrae_ddm_repeat
define phrae_ddm_repeat_run
	$(PHRAE_DDM_ENV) PHRAE_DDM_BUILD=$(PHRAE_DDM_REPEAT)/$(1) $(2) openroad -exit -no_init -no_splash \
	  -threads $(PHRAE_DDM_THREADS) $(PHRAE_DDM_FLOW)/floorplan.tcl > $(PHRAE_DDM_REPEAT)/$(1)/floorplan.log 2>&1 \
	  || { tail -20 $(PHRAE_DDM_REPEAT)/$(1)/floorplan.log; echo "phrae_ddm-floorplan-repeat: run $(1) failed"; exit 1; }
endef
.PHONY: phrae_ddm-floorplan-repeat
phrae_ddm-floorplan-repeat: $(PHRAE_DDM_BUILD)/1_synth.v $(PHRAE_DDM_BAND_VIEWS)
	@for run in 1 2; do rm -rf $(PHRAE_DDM_REPEAT)/$$run; mkdir -p $(PHRAE_DDM_REPEAT)/$$run/reports; \
	  cp $(PHRAE_DDM_BUILD)/1_synth.v $(PHRAE_DDM_REPEAT)/$$run/; done
	$(call phrae_ddm_repeat_run,1,)
	$(call phrae_ddm_repeat_run,2,PHRAE_DDM_REPEAT_SECOND=1 GLIBC_TUNABLES=glibc.malloc.mmap_threshold=4096)
	@if cmp $(PHRAE_DDM_REPEAT)/1/2_1_floorplan.odb $(PHRAE_DDM_REPEAT)/2/2_1_floorplan.odb; then \
	  echo "phrae_ddm-floorplan-repeat: PASS, the two floorplan databases are equal"; \
	else \
	  echo "phrae_ddm-floorplan-repeat: FAIL, the two floorplan databases differ"; exit 1; \
	fi
