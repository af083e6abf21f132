set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sample_buffer RM_IHPSG13_1P_1024x64_c2_bm_bist
set views $::env(PHRAE_DDM_VIEWS)
set corner $::env(VIEW_CORNER)

# one corner in the session, or the fast view takes the slow clock-to-output
set kit [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set memory [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$kit.lib
read_liberty $platform/lib/${sample_buffer}_$memory.lib
read_db $::env(BAND_ODB)

# the partition's constraints without set_driving_cell, which would count into every arc
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $views/ddm_band.sdc
source $platform/setRC.tcl
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ddm_band_$corner $views/ddm_band_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ddm_band.lef
}
