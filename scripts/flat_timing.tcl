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

# Endpoints inside a partition, in every clock, are judged under a key of
# their own: the partition's own paths, which its sign-off judges as well,
# and the paths into it from the top. A miss there cannot then hide one at
# the top's endpoints, nor the other way round. flat_read.tcl names the
# partition instances.
set band_prefixes [lmap band $bands {string cat $band /}]
proc in_band {pin} {
  foreach prefix $::band_prefixes {
    if {[string first $prefix $pin] == 0} {
      return 1
    }
  }
  return 0
}

set checks [dict get {slow {max setup min hold} typ {max setup min hold} fast {min hold}} $corner]
set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
set report [open $reports/flat_${mode}_$corner.txt w]
puts $report "flat timing, $stamp"
puts $report [format "%-6s %-20s %-24s %10s %10s %10s %10s" check group key endpoints violating wns_ns tns_ns]

# The lane capture misses by design review R1 and is pending under a key of
# its own, so that a miss anywhere else still fails flat_timing.
foreach {side check} $checks {
  set judged {}
  set groups_worst {}
  foreach clock $clocks {
    set groups [dict create $clock {}]
    if {[regexp {^adc_clk} $clock]} {
      dict set groups "$clock capture" {}
    }
    foreach {pin slack} [endpoint_slacks $side $clock] {
      set group $clock
      if {[dict exists $capture $pin] && [dict exists $groups "$clock capture"]} {
        set group "$clock capture"
      } elseif {[in_band $pin]} {
        set group "$clock partitions"
      }
      dict lappend groups $group $slack
      if {![dict exists $judged $pin] || $slack < [dict get $judged $pin]} {
        dict set judged $pin $slack
      }
    }
    dict for {group slacks} $groups {
      if {[llength $slacks] == 0} {
        stop "$check $group: no timed endpoint in $stamp"
      }
      if {[string match "* capture" $group]} {
        set key flat_timing_lane_capture
      } elseif {[string match "* partitions" $group]} {
        set key flat_timing_partition
      } else {
        set key flat_timing
      }
      set worst [tcl::mathfunc::min {*}$slacks]
      lappend groups_worst $worst
      set total 0.0
      set violating 0
      foreach slack $slacks {
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr violating
        }
      }
      puts $report [format "%-6s %-20s %-24s %10d %10d %10.3f %10.3f" \
                      $check $group $key [llength $slacks] $violating $worst $total]
      set verdict [expr {$worst < 0 ? "FAIL" : "pass"}]
      puts [format "%-5s %s: flat %s %s %s %s: WNS %.3f ns, TNS %.3f ns, %d of %d endpoints violating" \
              $verdict $key $mode $corner $check $group $worst $total $violating [llength $slacks]]
    }
  }

  # endpoints outside the clock groups
  # A violating endpoint that no group holds, or whose worst path is worse
  # than its group shows (a path that no clock captures), would be judged by
  # no key, so it fails flat_timing.
  set outside {}
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [$end pin]]
    set slack [ns [$end slack]]
    if {![dict exists $judged $pin] || $slack < [dict get $judged $pin] - 0.0005} {
      dict set outside $pin $slack
    }
  }
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set shown [tcl::mathfunc::min {*}$groups_worst]
  puts $report [format "%-6s %-20s %-24s %10s %10d %10.3f %10.3f" \
                  $check "outside groups" flat_timing - [dict size $outside] $worst $total]
  if {[dict size $outside] > 0 || $worst < $shown - 0.0005} {
    set names [lrange [dict keys $outside] 0 4]
    puts [format "FAIL  flat_timing: flat %s %s %s outside the clock groups: %d violating endpoints judged in no group (%s), WNS %.3f ns over all against %.3f ns in the groups" \
            $mode $corner $check [dict size $outside] [join $names {, }] $worst $shown]
  } else {
    puts [format "pass  flat_timing: flat %s %s %s outside the clock groups: no endpoint worse than its group, WNS %.3f ns over all and in the groups, TNS %.3f ns" \
            $mode $corner $check $worst $total]
  }
}
close $report

# worst paths of each check
foreach {side check} $checks {
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/flat_${mode}_${corner}_$check.txt
}

# Every verdict is printed, so the session itself passes. The target judges
# the verdicts against signoff/pending.
exit 0
