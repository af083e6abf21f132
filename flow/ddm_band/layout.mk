# floorplan: final utilization over the core less the SRAM footprints
export BAND_UTILIZATION = 0.52
# Repair, the clock tree and hold buffers grew the cells by 22.1% from the
# scan netlist to the final database (513,713 to 627,400 um2).
export BAND_AREA_GROWTH = 1.221
# margins on the track grid in x and on whole rows in y
export BAND_CORE_MARGIN_X = 6.72
export BAND_CORE_MARGIN_Y = 7.56
export BAND_MACRO_HALO = 20
export MAKE_TRACKS = $(BAND_FLOW)/tracks.tcl

# scan: flops swapped at the floorplan, chains stitched after global placement
export SCAN_IN_PIN = SCD
export SCAN_ENABLE_PIN = SCE
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORTS = scan_in[0] scan_in[1]
export SCAN_OUT_PORTS = scan_out[0] scan_out[1]
# first stage of reset_sync and sync_bit
export SCAN_SYNC_FIRST_STAGE = *stage1*

# pins in the strip beside the SRAMs, in order from the west
export BAND_PIN_LAYER = Metal4
export BAND_PINS_NORTH = smp_valid smp_data* ivl_* apply cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_rdata*
export BAND_PINS_SOUTH = res_valid res_ready res_data* res_bin* res_lag* res_first res_last res_map res_end \
  busy core_clk core_rst_n test_mode scan_en scan_in* scan_out*

# power grid
export BAND_STRAP_PITCH = 75.6
export BAND_MACRO_STRAP_PITCH = 22.68

# placement
export PLACE_DENSITY = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export TIE_MAX_FANOUT = 8
export TIE_REACH = 60
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0.05

# routing: signals on Metal2 to Metal5, Metal1 is left to the cells
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(BAND_FLOW)/fastroute.tcl

# clock tree: Liberty's fanout limit of 8 binds the clock too
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# a branch this much early gets a buffer in front
export BAND_CLOCK_BALANCE_CELL = sg13g2_buf_4
export BAND_CLOCK_BALANCE_STEP = 0.075
# setup margin for the routes still to come; hold at every corner
export BAND_CTS_SETUP_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.1
# the fast corner's wire capacitance, scaled to the extraction
export BAND_WIRE_RC_SCALES = fast 0.5

# global route: Metal2 keeps the most room for the detailed router
export BAND_GRT_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export BAND_ANTENNA_CELL = sg13g2_antennanp
export BAND_ANTENNA_ROUNDS = 5
export BAND_ANTENNA_MARGIN = 10

# detailed route: plain fill, no decap
export BAND_ROUTE_THREADS = 8
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# repair after routing, on the extracted parasitics
export BAND_ECO_SETUP_MARGIN = 0.1
export BAND_ECO_HOLD_MARGIN = 0.05

# extraction: capacitance scale of each corner's parasitics
export BAND_RCX_SCALES = slow 1.12 typ 1 fast 0.88

# views: the typical corner needs the SRAM's view too
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
