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

$(BAND_ECO_RESULTS)/6_final.odb: $(BAND_RESULTS)/6_final.odb flow/ddm_band/eco_final.tcl
	rm -rf $(BAND_ECO_BUILD)
	mkdir -p $(BAND_ECO_RESULTS)
	cp $(BAND_RESULTS)/1_2_yosys.v $(BAND_RESULTS)/1_2_yosys.sdc $(BAND_RESULTS)/mem.json $(BAND_ECO_RESULTS)/ 2>/dev/null || true
	env $(BAND_ECO_SETTINGS) $(BAND_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/ddm_band/eco_final.tcl) \
	  RUN_LOG_NAME_STEM=6_eco STAGE_INPUT=$(abspath $<) STAGE_OUTPUT=$(abspath $@)
	test -s $@

$(BAND_ECO_RESULTS)/6_final.gds: $(BAND_ECO_RESULTS)/6_final.odb
	rm -f $@ $(BAND_ECO_RESULTS)/6_1_merged.gds
	$(BAND_ECO_ORFS) do-gds
	test -s $@

ddm_band-eco-signoff: $(BAND_ECO_RESULTS)/6_final.gds
	signoff run signoff/ddm_band_eco.toml $(SIGNOFF_FLAGS)
