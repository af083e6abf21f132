# slack of a stage: function mode, OCV and uncertainty from the SDC, wires
# estimated from placement or global routes, or read from extraction
if {![info exists parasitics]} {
  set parasitics -placement
}
if {$parasitics ne "extracted"} {
  estimate_parasitics $parasitics
}

proc slack_of {side corner args} {
  set worst 1e9
  set total 0.0
  foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args] {
    set slack [sta::time_sta_ui [$end slack]]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  return [list $worst $total]
}

proc slack_row {report label args} {
  foreach corner {slow fast} {
    lassign [slack_of max $corner {*}$args] setup_wns setup_tns
    lassign [slack_of min $corner {*}$args] hold_wns hold_tns
    puts $report [format "%-22s %-5s %9.3f %10.3f %9.3f %10.3f" $label $corner $setup_wns $setup_tns $hold_wns $hold_tns]
  }
}

# The lane clocks' own rows start at registers, because the capture paths from
# the digitizer pins have rows of their own.
set report [open $build/reports/${stage}_timing.txt w]
puts $report [format "%-22s %-5s %9s %10s %9s %10s" paths corner setup_wns setup_tns hold_wns hold_tns]
foreach clock {core_clk host_rx_clk host_tx_clk} {
  slack_row $report $clock -to [get_clocks $clock]
}
foreach lane {0 1} {
  slack_row $report "adc_clk$lane registers" -from [all_registers -clock_pins] -to [get_clocks adc_clk$lane]
  slack_row $report "lane $lane capture" -from [get_ports "adc_data${lane}*"]
}
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $build/reports/${stage}_setup_paths.txt
report_checks -path_delay max -corner slow -from [get_ports {adc_data0[*] adc_data1[*]}] -digits 3 \
  -fields {slew cap} > $build/reports/${stage}_lane_setup.txt
report_checks -path_delay min -corner fast -from [get_ports {adc_data0[*] adc_data1[*]}] -digits 3 \
  -fields {slew cap} > $build/reports/${stage}_lane_hold.txt
