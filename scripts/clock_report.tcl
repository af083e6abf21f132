source [file dirname [info script]]/flat_read.tcl

set insertion_limit 5.9
set skew_limit 0.8
set lane_insertion_limit 3.5

# Latency of a register clock pin: the early or late arrival of the paths from
# one edge of the clock's source port, less that edge's arrival at the pad pin.
proc latency {pin source edge side} {
  global pad_times
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set start [$path start_path]
      if {[get_full_name [$start pin]] eq $source && [$start edge] eq $edge} {
        set key "$source $edge $side"
        if {![info exists pad_times($key)]} {
          set pad_times($key) [pad_arrival $path $side]
        }
        lappend found [ns [expr {[$path arrival] - $pad_times($key)}]]
      }
    }
    $paths finish
  }
  if {[llength $found] == 0} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$found]
}

# {pin {edge early late}} for the registers that a clock triggers. The search
# for registers is structural, so it also finds those behind a test clock mux
# that case analysis sets to another clock; they carry no arrival from this one.
proc sinks {clock} {
  set found {}
  foreach {edge option} {^ -rise_clock v -fall_clock} {
    foreach pin [all_registers $option $clock -clock_pins] {
      set name [get_full_name $pin]
      set early [latency $pin $clock $edge min]
      set late [latency $pin $clock $edge max]
      if {$early eq "" && $late eq "" && [sta::is_clock $pin]} {
        continue
      }
      if {$early eq "" || $late eq ""} {
        stop "no arrival from $clock at $name"
      }
      dict set found $name [list $edge $early $late]
    }
  }
  return $found
}

proc worst {sinks index count order} {
  set rows {}
  dict for {name times} $sinks {
    lappend rows [list $name [lindex $times $index]]
  }
  return [lrange [lsort -real -index 1 $order $rows] 0 [expr {$count - 1}]]
}

set failed 0
proc verdict {target figure limit where} {
  global failed stamp
  set result pass
  if {$figure > $limit} {
    set failed 1
    set result FAIL
  }
  puts [format "%-5s %s: %.3f ns, limit %.3f ns, %s (%s)" $result $target $figure $limit $where $stamp]
}

# arrivals everywhere, not only on the paths a report asks for
sta::find_timing_cmd 1
set report [open $reports/clock_${mode}_$corner.txt w]
puts $report "clock insertion and skew, $stamp, latency in ns from the clock pad's own pin"

# core_clk sinks by group
set groups {}
dict for {name times} [sinks core_clk] {
  set band [lindex [split $name /] 0]
  if {$band in $bands} {
    set group $band
  } elseif {[string match RM_IHPSG13_* [get_property [[get_pins $name] instance] ref_name]]} {
    set group banks
  } else {
    set group top
  }
  dict set groups $group $name $times
}
foreach group [list top banks {*}$bands] {
  if {![dict exists $groups $group]} {
    stop "core_clk reaches no register in group $group"
  }
}

puts $report "\ncore_clk"
puts $report [format "%-8s %7s %10s %10s %10s" group sinks early_min late_max spread]
set earliest 1e9
set latest -1e9
dict for {group sinks} $groups {
  lassign [lindex [worst $sinks 1 1 -increasing] 0] early_name early
  lassign [lindex [worst $sinks 2 1 -decreasing] 0] late_name late
  if {$early < $earliest} {
    set earliest $early
    set earliest_name $early_name
  }
  if {$late > $latest} {
    set latest $late
    set latest_name $late_name
  }
  puts $report [format "%-8s %7d %10.3f %10.3f %10.3f" $group [dict size $sinks] $early $late [expr {$late - $early}]]
}
# windows of the specification's clock budget: each kind of sink, all four
# partitions together
set kinds {}
dict for {group sinks} $groups {
  dict for {name times} $sinks {
    set ref [get_property [[get_pins $name] instance] ref_name]
    if {$group in $bands} {
      set kind [expr {[string match RM_IHPSG13_* $ref] ? "partition SRAM pins" : "partition registers"}]
    } elseif {$group eq "banks"} {
      set kind "map bank pins"
    } elseif {[string match u_bank* $name]} {
      set kind "bank pipelines"
    } elseif {[string match u_front* $name]} {
      set kind "front end"
    } elseif {[string match u_link* $name]} {
      set kind "link, core side"
    } else {
      set kind "receive, readout, control"
    }
    dict set kinds $kind $name $times
  }
}
# every sink's arrivals, with its kind and the net that clocks it, for the
# balancing's record: the nominal arrival is the late one over the late derate
set table [open $reports/clock_${mode}_${corner}_sinks.tsv w]
puts $table "sink\tkind\tclock_net\tearly_ns\tlate_ns"
dict for {kind sinks} $kinds {
  dict for {name times} $sinks {
    set net [get_full_name [get_nets -of_objects [get_pins $name]]]
    puts $table [format "%s\t%s\t%s\t%.4f\t%.4f" $name $kind $net [lindex $times 1] [lindex $times 2]]
  }
}
close $table
puts $report "\ncore_clk windows by kind of sink"
puts $report [format "%-28s %7s %10s %10s %10s" kind sinks early_min late_max spread]
foreach kind {"partition registers" "partition SRAM pins" "map bank pins" "bank pipelines" "front end" \
  "link, core side" "receive, readout, control"} {
  if {![dict exists $kinds $kind]} {
    puts $report [format "%-28s %7d" $kind 0]
    continue
  }
  set sinks [dict get $kinds $kind]
  set early [lindex [worst $sinks 1 1 -increasing] 0 1]
  set late [lindex [worst $sinks 2 1 -decreasing] 0 1]
  puts $report [format "%-28s %7d %10.3f %10.3f %10.3f" $kind [dict size $sinks] $early $late [expr {$late - $early}]]
}

dict for {group sinks} $groups {
  puts $report "\n$group, latest late arrivals"
  foreach row [worst $sinks 2 5 -decreasing] {
    puts $report [format "  %8.3f  %s" [lindex $row 1] [lindex $row 0]]
  }
  puts $report "$group, earliest early arrivals"
  foreach row [worst $sinks 1 5 -increasing] {
    puts $report [format "  %8.3f  %s" [lindex $row 1] [lindex $row 0]]
  }
}
# The trunk from the clock pad to its first fork is common to every pair of
# sinks, so its own spread of late against early arrival is pessimism that no
# pair of registers sees; it is removed from the skew (clock reconvergence
# pessimism removal at that point). The walk follows single loads through
# buffers and inverters from the pad cell's core-side pin.
proc single_load {pin} {
  set loads {}
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "input"} { lappend loads $other }
  }
  return $loads
}
set common [get_pins u_pad_south_core_clk/p2c]
if {[llength $common] != 1} {
  stop "no core clock pad pin u_pad_south_core_clk/p2c"
}
while 1 {
  set loads [single_load $common]
  if {[llength $loads] != 1} break
  set instance [[lindex $loads 0] instance]
  if {![regexp {^sg13g2_(buf|inv)_} [get_property $instance ref_name]]} break
  set outputs [get_pins -of_objects $instance -filter "direction == output"]
  if {[llength $outputs] != 1} break
  set common $outputs
}
set common_early [latency $common core_clk ^ min]
set common_late [latency $common core_clk ^ max]
if {$common_early eq "" || $common_late eq ""} {
  stop "no arrival from core_clk at the common point [get_full_name $common]"
}
set pessimism [expr {$common_late - $common_early}]
puts $report [format "\ncommon trunk to %s: early %.3f ns, late %.3f ns, pessimism %.3f ns removed from the skew" \
  [get_full_name $common] $common_early $common_late $pessimism]
puts $report [format "skew before the removal: %.3f ns" [expr {$latest - $earliest}]]

verdict "core_clk insertion, pad to any flop or SRAM" $latest $insertion_limit "latest at $latest_name"
verdict "core_clk skew, chip-wide, latest late less earliest early, less the common trunk's pessimism" \
  [expr {$latest - $earliest - $pessimism}] $skew_limit \
  [format "earliest %.3f ns at %s, %.3f ns removed at %s" $earliest $earliest_name $pessimism [get_full_name $common]]

# lane clocks to the capture flops fed from each lane's data pins
foreach lane {0 1} {
  set clock adc_clk$lane
  set lane_sinks [sinks $clock]
  set capture {}
  foreach pin [get_fanout -from [get_ports "adc_data$lane\[*\]"] -endpoints_only -flat] {
    set instance [get_full_name [$pin instance]]
    dict for {name times} $lane_sinks {
      if {[string equal -length [string length $instance/] $instance/ $name]} {
        dict set capture $name $times
      }
    }
  }
  if {[dict size $capture] != 8} {
    stop "lane $lane: [dict size $capture] capture flops on $clock, not eight"
  }
  puts $report "\n$clock to the capture flops"
  puts $report [format "  %4s %8s %8s  %s" edge early late flop]
  dict for {name times} $capture {
    lassign $times edge early late
    puts $report [format "  %4s %8.3f %8.3f  %s" [expr {$edge eq "^" ? "rise" : "fall"}] $early $late $name]
  }
  lassign [lindex [worst $capture 2 1 -decreasing] 0] late_name late
  verdict "$clock insertion, pad to capture flops" $late $lane_insertion_limit "latest at $late_name"
}
close $report

exit $failed
