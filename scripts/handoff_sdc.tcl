set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set level $::env(HANDOFF_LEVEL)

# all three corners, so that a port budget counted from the mean clock arrival
# takes the register nearest the mean at every corner
define_corners slow typ fast
foreach {corner kit pads memory} {
  slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
  typ typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$kit.lib
  if {$level eq "ddm_band"} {
    read_liberty -corner $corner $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist_$memory.lib
  } else {
    read_liberty -corner $corner $platform/lib/sg13g2_io_$pads.lib
    read_liberty -corner $corner $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist_$memory.lib
    read_liberty -corner $corner $::env(HANDOFF_BAND_VIEWS)/ddm_band_$corner.lib
  }
}
read_db $::env(HANDOFF_ODB)
foreach corner {slow typ fast} {
  read_spef -corner $corner [string map [list % $corner] $::env(HANDOFF_SPEF)]
}

# Read as sign-off reads it, on the built trees. The partition's flow frees
# scan_en through SDC_SCAN_ENABLE, which sign-off never sets.
unset -nocomplain ::env(SDC_SCAN_ENABLE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_SOURCE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_SDC)
