# Partition ECO on the routed database of a whole run: a buffer beside each
# size-one driver that pulls a long wire on a setup path short of its margin
# (flow/ddm_band/eco_final.tcl), then the GDS. Not part of make signoff: it
# starts from that run's final database and has its own sign-off,
# signoff/ddm_band_eco.toml.
BAND_ECO_BUILD := build/ddm_band_eco
BAND_ECO_RESULTS := $(BAND_ECO_BUILD)/results/ihp-sg13g2/ddm_band/base
BAND_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(BAND_CONFIG)) WORK_HOME=$(abspath $(BAND_ECO_BUILD)) NUM_CORES=4
BAND_ECO_SETTINGS := BAND_ECO_WIRE_REACH=400 BAND_ECO_WIRE_BUFFER=sg13g2_buf_4 BAND_ROUTE_THREADS=4

.PHONY: ddm_band-eco ddm_band-eco-signoff
ddm_band-eco: $(BAND_ECO_RESULTS)/6_final.gds

# content stamp of the ECO's inputs, which are read, not prerequisites: the
# ECO runs again when the content of one changes, and a missing one stops it
BAND_ECO_INPUTS := $(BAND_RESULTS)/6_final.odb $(addprefix $(BAND_RESULTS)/6_final_,slow.spef typ.spef fast.spef) \
  $(BAND_RESULTS)/1_2_yosys.v $(BAND_RESULTS)/1_2_yosys.sdc flow/ddm_band/eco_final.tcl flow/ddm_band/eco_final.mk \
  flow/ddm_band/route.tcl flow/ddm_band/extract.tcl flow/ddm_band/report.tcl
.PHONY: ddm_band-eco-force
ddm_band-eco-force:
build/ddm_band_eco.stamp: ddm_band-eco-force
	@{ sha256sum $(BAND_ECO_INPUTS) && echo '$(BAND_ECO_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BAND_ECO_RESULTS)/6_final.odb: build/ddm_band_eco.stamp
	rm -rf $(BAND_ECO_BUILD)
	mkdir -p $(BAND_ECO_RESULTS)
	cp $(BAND_RESULTS)/1_2_yosys.v $(BAND_RESULTS)/1_2_yosys.sdc $(BAND_RESULTS)/mem.json $(BAND_ECO_RESULTS)/ 2>/dev/null || true
	env $(BAND_ECO_SETTINGS) $(BAND_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/ddm_band/eco_final.tcl) \
	  RUN_LOG_NAME_STEM=6_eco STAGE_INPUT=$(abspath $(BAND_RESULTS)/6_final.odb) STAGE_OUTPUT=$(abspath $@)
	test -s $@

$(BAND_ECO_RESULTS)/6_final.gds: $(BAND_ECO_RESULTS)/6_final.odb
	rm -f $@ $(BAND_ECO_RESULTS)/6_1_merged.gds
	$(BAND_ECO_ORFS) do-gds
	test -s $@

ddm_band-eco-signoff: $(BAND_ECO_RESULTS)/6_final.gds
	signoff run signoff/ddm_band_eco.toml $(SIGNOFF_FLAGS)
