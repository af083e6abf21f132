# Chip ECO on the final database of a whole run (flow/phrae_ddm/eco_final.tcl),
# carrying the partition of the partition ECO (flow/ddm_band/eco_final.mk):
# the ECO, the connection and final stages, GDS, then sign-off with its own
# configuration (signoff/phrae_ddm_eco.toml, with a [frozen] table) and the
# project's own scripts on the ECO's databases. Not part of make signoff: it
# starts from that run's databases, which it reads and never rebuilds.
#
#   make ddm_band-eco ddm_band-eco-signoff    the partition ECO, signed off
#   make phrae_ddm-eco                         the chip ECO to GDS
#   make phrae_ddm-eco-signoff                 its sign-off and own scripts
PHRAE_DDM_ECO_START := build/phrae_ddm
PHRAE_DDM_ECO_BUILD := build/phrae_ddm_eco
BAND_ECO_VIEWS := $(BAND_ECO_BUILD)/views
BAND_ECO_VIEWS_FILES := $(addprefix $(BAND_ECO_VIEWS)/ddm_band,.lef .gds _slow.lib _typ.lib _fast.lib)
PHRAE_DDM_ECO_THREADS := 8

# setup margin and the slowest size-one buffer stage it keeps (ns); clock pin
# slew at slow (ns) that a flop may have, about 0.84 of it at typical against
# sign-off's 150 ps; the buffer at such pins; the gap (ns) by which a lane's
# latest pin must trail the next before it loses a trim buffer
PHRAE_DDM_ECO_SETTINGS := PHRAE_DDM_ECO_START=$(PHRAE_DDM_ECO_START)/6_final \
  PHRAE_DDM_ECO_FINAL_SETUP_MARGIN=0.2 PHRAE_DDM_ECO_FINAL_STAGE_DELAY=0.4 \
  PHRAE_DDM_ECO_FINAL_CLOCK_SLEW=0.18 PHRAE_DDM_ECO_FINAL_CLOCK_BUFFER=sg13g2_buf_8 \
  PHRAE_DDM_ECO_FINAL_TRIM_STEP=0.05 PHRAE_DDM_ROUTE_THREADS=$(PHRAE_DDM_ECO_THREADS)
PHRAE_DDM_ECO_ENV := PHRAE_DDM_BUILD=$(PHRAE_DDM_ECO_BUILD) PHRAE_DDM_FLOW=$(PHRAE_DDM_FLOW) \
  PHRAE_DDM_VIEWS=$(BAND_ECO_VIEWS) PHRAE_DDM_SDC=$(PHRAE_DDM_SDC) $(PHRAE_DDM_ECO_SETTINGS)

# The chip's GDS rules and own scripts, run on the ECO's folders. Every input
# that they would otherwise rebuild from the whole run's flow is taken as it
# is (-o).
PHRAE_DDM_ECO_MAKE = $(MAKE) --no-print-directory PHRAE_DDM_BUILD=$(PHRAE_DDM_ECO_BUILD) PHRAE_DDM_LAYOUT=phrae_ddm-eco \
  PHRAE_DDM_VIEWS=$(BAND_ECO_VIEWS) PHRAE_DDM_BAND_RESULTS=$(BAND_ECO_RESULTS) \
  PHRAE_DDM_BAND_GDS=$(BAND_ECO_RESULTS)/6_final.gds BAND_RESULTS=$(BAND_ECO_RESULTS) BAND_VIEWS=$(BAND_ECO_VIEWS) \
  SIMS_BUILD=$(PHRAE_DDM_ECO_BUILD)/sims BAND_ODB=$(BAND_ECO_RESULTS)/6_final.odb \
  CHIP_ODB=$(PHRAE_DDM_ECO_BUILD)/6_final.odb HANDOFF=$(PHRAE_DDM_ECO_BUILD)/handoff \
  $(addprefix -o ,$(PHRAE_DDM_ECO_BUILD)/6_final.odb $(BAND_ECO_RESULTS)/6_final.odb $(BAND_ECO_RESULTS)/6_final.gds \
    $(BAND_ECO_VIEWS_FILES))

# one logged, timed openroad session in the ECO's folder: name, script
define phrae_ddm_eco_run
	@mkdir -p $(PHRAE_DDM_ECO_BUILD)/logs $(PHRAE_DDM_ECO_BUILD)/reports
	@echo "phrae_ddm eco: $(1)"
	@start=$$(date +%s); \
	if env $(PHRAE_DDM_ECO_ENV) openroad -exit -no_init -no_splash -threads $(PHRAE_DDM_ECO_THREADS) $(2) \
	  > $(PHRAE_DDM_ECO_BUILD)/logs/$(1).log 2>&1; then \
	  echo "phrae_ddm eco: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(PHRAE_DDM_ECO_BUILD)/logs/times.log; \
	else \
	  tail -40 $(PHRAE_DDM_ECO_BUILD)/logs/$(1).log; echo "phrae_ddm eco: $(1) failed"; exit 1; \
	fi
endef

.PHONY: ddm_band-eco-views phrae_ddm-eco phrae_ddm-eco-signoff phrae_ddm-eco-force
phrae_ddm-eco-force:
ddm_band-eco-views: $(BAND_ECO_VIEWS_FILES)
phrae_ddm-eco: $(PHRAE_DDM_ECO_BUILD)/6_final.gds

# Only in the make that builds the ECO: in the sub-make that runs the chip's
# rules on the ECO's folder, PHRAE_DDM_BUILD is that folder.
ifneq ($(PHRAE_DDM_BUILD),$(PHRAE_DDM_ECO_BUILD))

# Content stamps of each step's inputs, which are read, not prerequisites: a
# step runs again when the content of one changes, and a missing input stops
# it (sha256sum), rather than starting the whole run's flow from here.
define phrae_ddm_eco_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

BAND_ECO_VIEWS_INPUTS := $(BAND_ECO_RESULTS)/6_final.odb $(BAND_ECO_RESULTS)/6_final.gds \
  $(addprefix $(BAND_ECO_RESULTS)/6_final_,slow.spef typ.spef fast.spef) flow/ddm_band/views.tcl constraints/ddm_band/func.sdc
$(BAND_ECO_BUILD)/stamps/views: phrae_ddm-eco-force
	$(call phrae_ddm_eco_stamp,$(BAND_ECO_VIEWS_INPUTS),views)

# the partition ECO's views, each Liberty file from a session with one corner
$(BAND_ECO_VIEWS_FILES) &: $(BAND_ECO_BUILD)/stamps/views
	mkdir -p $(BAND_ECO_VIEWS)
	grep -v '^ *set_driving_cell' constraints/ddm_band/func.sdc > $(BAND_ECO_VIEWS)/ddm_band.sdc
	for corner in slow typ fast; do \
	  $(BAND_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/ddm_band/views.tcl) \
	    RUN_LOG_NAME_STEM=views_$$corner STAGE_INPUT=$(abspath $(BAND_ECO_RESULTS)/6_final.odb) \
	    VIEW_CORNER=$$corner BAND_VIEWS=$(abspath $(BAND_ECO_VIEWS)) || exit 1; \
	  test -s $(BAND_ECO_VIEWS)/ddm_band_$$corner.lib || exit 1; \
	done
	cp $(BAND_ECO_RESULTS)/6_final.gds $(BAND_ECO_VIEWS)/ddm_band.gds

PHRAE_DDM_ECO_INPUTS := $(PHRAE_DDM_ECO_START)/6_final.odb $(PHRAE_DDM_ECO_START)/6_final_slow.spef \
  $(PHRAE_DDM_ECO_START)/6_final_fast.spef $(PHRAE_DDM_SDC) \
  $(addprefix $(PHRAE_DDM_FLOW)/,eco_final.tcl net_edits.tcl read.tcl wire_rc.tcl channels.tcl access.tcl connect.tcl finish.tcl extract.tcl report.tcl) \
  flow/ddm_band/extract.tcl
$(PHRAE_DDM_ECO_BUILD)/stamps/eco: $(BAND_ECO_VIEWS_FILES) phrae_ddm-eco-force
	$(call phrae_ddm_eco_stamp,$(PHRAE_DDM_ECO_INPUTS) $(BAND_ECO_VIEWS_FILES),$(PHRAE_DDM_ECO_SETTINGS))

$(PHRAE_DDM_ECO_BUILD)/6_final.odb: $(PHRAE_DDM_ECO_BUILD)/stamps/eco
	rm -f $(PHRAE_DDM_ECO_BUILD)/*.odb $(PHRAE_DDM_ECO_BUILD)/*.spef $(PHRAE_DDM_ECO_BUILD)/6_final.*
	$(call phrae_ddm_eco_run,5_3_eco_final,$(PHRAE_DDM_FLOW)/eco_final.tcl)
	$(call phrae_ddm_eco_run,5_4_connect,$(PHRAE_DDM_FLOW)/connect.tcl)
	$(call phrae_ddm_eco_run,6_final,$(PHRAE_DDM_FLOW)/finish.tcl)

$(PHRAE_DDM_ECO_BUILD)/6_final.gds: $(PHRAE_DDM_ECO_BUILD)/6_final.odb $(BAND_ECO_VIEWS_FILES)
	$(PHRAE_DDM_ECO_MAKE) $(PHRAE_DDM_ECO_BUILD)/6_final.gds

# the start's stitching log and chain list, which the scan shift check reads
# beside the chip's database; the ECO changes no chain
$(PHRAE_DDM_ECO_BUILD)/3_2_scan.chains $(PHRAE_DDM_ECO_BUILD)/logs/3_2_scan.log &: $(PHRAE_DDM_ECO_BUILD)/6_final.odb
	cp $(PHRAE_DDM_ECO_START)/3_2_scan.chains $(PHRAE_DDM_ECO_BUILD)/3_2_scan.chains
	cp $(PHRAE_DDM_ECO_START)/logs/3_2_scan.log $(PHRAE_DDM_ECO_BUILD)/logs/3_2_scan.log

# Sign-off of the chip ECO beside the project's own scripts on its databases,
# as make signoff runs them, then the sum of IR drop of both ECOs' sign-off
# reports; every step runs, and the target fails if any did. The four-state
# check reads the RTL alone, which the ECOs leave as the whole run had it.
PHRAE_DDM_ECO_SCRIPTS := phrae_ddm-timing handoff scan-shift-band scan-shift-chip ddm_band-utilization \
  phrae_ddm-floorplan-check
phrae_ddm-eco-signoff: $(PHRAE_DDM_ECO_BUILD)/6_final.gds $(PHRAE_DDM_ECO_BUILD)/3_2_scan.chains
	@mkdir -p $(PHRAE_DDM_ECO_BUILD)/logs; status=0; \
	{ signoff run signoff/phrae_ddm_eco.toml $(SIGNOFF_FLAGS) > $(PHRAE_DDM_ECO_BUILD)/logs/signoff.log 2>&1; } & chip=$$!; \
	for target in $(PHRAE_DDM_ECO_SCRIPTS); do \
	  $(PHRAE_DDM_ECO_MAKE) $$target || { echo "make phrae_ddm-eco-signoff: $$target failed"; status=1; }; \
	done; \
	wait $$chip || status=1; cat $(PHRAE_DDM_ECO_BUILD)/logs/signoff.log; \
	$(PYTHON) scripts/ir_sum.py build/signoff/ddm_band-eco/report.json build/signoff/phrae_ddm-eco/report.json \
	  || { echo "make phrae_ddm-eco-signoff: ir-sum failed"; status=1; }; \
	exit $$status

endif
