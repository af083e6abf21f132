# One corner in the session: with several loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set views $::env(BAND_VIEWS)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(STAGE_INPUT)
read_spef [file rootname $::env(STAGE_INPUT)]_$corner.spef

# the partition's constraints without set_driving_cell, which would count into every arc
set ::clock_tree_built 1
read_sdc $views/ddm_band.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay min_max -format end -group_path_count 3

write_timing_model -library_name ddm_band_$corner $views/ddm_band_$corner.lib
# The partition has nothing on TopMetal1 but its supply straps, which stand in
# the abstract as pins, so the top may route upright between them.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ddm_band.lef
  set lef_file [open $views/ddm_band.lef]
  set lef [read $lef_file]
  close $lef_file
  set open_lef [regsub {(\n  OBS\n(?:.*\n)*?)    LAYER TopMetal1 ;\n(?:     RECT [^\n]*\n)+} $lef {\1}]
  if {$open_lef eq $lef} {
    utl::error FLW 70 "no TopMetal1 obstruction in the abstract"
  }
  set lef_file [open $views/ddm_band.lef w]
  puts -nonewline $lef_file $open_lef
  close $lef_file
}
