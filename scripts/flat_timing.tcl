source [file dirname [info script]]/flat_read.tcl

# Slack of every endpoint captured by a clock, worst path each. A lane clock's
# endpoints are split into the capture flops, fed from the digitizer pins, and
# the rest, so that the capture window cannot hide a register path.
proc endpoint_slacks {side clock} {
  set slacks {}
  foreach end [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend slacks [get_full_name [$end pin]] [ns [$end slack]]
  }
  return $slacks
}

set capture {}
foreach port [get_ports -quiet {adc_data0[*] adc_data1[*]}] {
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    dict set capture [get_full_name $pin] 1
  }
}

set checks [dict get {slow {max setup min hold} typ {max setup min hold} fast {min hold}} $corner]
set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
set failed 0
set report [open $reports/flat_${mode}_$corner.txt w]
puts $report "flat timing, $stamp"
puts $report [format "%-6s %-20s %10s %10s %10s %10s" check group endpoints violating wns_ns tns_ns]

foreach {side check} $checks {
  foreach clock $clocks {
    set groups [dict create $clock {}]
    if {[regexp {^adc_clk} $clock]} {
      dict set groups "$clock capture" {}
    }
    foreach {pin slack} [endpoint_slacks $side $clock] {
      set group $clock
      if {[dict exists $capture $pin] && [dict exists $groups "$clock capture"]} {
        set group "$clock capture"
      }
      dict lappend groups $group $slack
    }
    dict for {group slacks} $groups {
      if {[llength $slacks] == 0} {
        stop "$check $group: no timed endpoint in $stamp"
      }
      set worst [tcl::mathfunc::min {*}$slacks]
      set total 0.0
      set violating 0
      foreach slack $slacks {
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr violating
        }
      }
      puts $report [format "%-6s %-20s %10d %10d %10.3f %10.3f" $check $group [llength $slacks] $violating $worst $total]
      set verdict pass
      if {$worst < 0} {
        set verdict FAIL
        set failed 1
      }
      puts [format "%-5s flat %s %s %s %s: WNS %.3f ns, TNS %.3f ns, %d of %d endpoints violating" \
              $verdict $mode $corner $check $group $worst $total $violating [llength $slacks]]
    }
  }

  # every endpoint, whatever its clock
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  puts $report [format "%-6s %-20s %10s %10s %10.3f %10.3f" $check "all endpoints" - - $worst $total]
  set verdict pass
  if {$worst < 0} {
    set verdict FAIL
    set failed 1
  }
  puts [format "%-5s flat %s %s %s all endpoints: WNS %.3f ns, TNS %.3f ns" $verdict $mode $corner $check $worst $total]
}
close $report

# worst paths of each check
foreach {side check} $checks {
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/flat_${mode}_${corner}_$check.txt
}

exit $failed
