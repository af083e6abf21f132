set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set reports $::env(TIMING_REPORTS)
file mkdir $reports

proc stop {message} {
  puts "FAIL  $message"
  exit 2
}

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(TIMING_CHIP_NETLIST)
link_design phrae_ddm
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
set stamp "$mode $corner, stub netlist"
set bands [lsort [lmap cell [get_cells -quiet * -filter "ref_name == ddm_band"] {get_full_name $cell}]]
