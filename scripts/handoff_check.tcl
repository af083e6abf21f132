set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set io $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set handoff $::env(HANDOFF)
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)

# the hand-off's own files and the kit's slow views, nothing else
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {$level eq "ddm_band"} {
  read_liberty $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
} else {
  read_liberty $io/sg13g2_io_slow_1p08V_3p0V_125C.lib
  read_liberty $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty $handoff/ddm_band_slow.lib
}
read_verilog $handoff/$level.v
link_design $level
read_spef $handoff/${level}_slow.spef
read_sdc $handoff/${level}_$mode.sdc

puts "read back: $level $mode, [llength [all_clocks]] clocks, [llength [get_cells *]] cells"
