source [file dirname [info script]]/flat_read.tcl

# Arrivals count from the pad cells' own pins: the clock's from its edge at the
# lane clock pad, the data's from its change at the data pad.
proc from_pad {path side} {
  return [ns [expr {[$path arrival] - [pad_arrival $path $side]}]]
}

set table [open $reports/lane_$corner.tsv.part w]
puts $table "# Run: $stamp, OpenSTA [sta::version]"
puts $table "# Chip: [file normalize $::env(TIMING_CHIP_NETLIST)], [file normalize $::env(TIMING_CHIP_SPEF)]"
puts $table "# Partition: [file normalize $::env(TIMING_BAND_NETLIST)], [file normalize $::env(TIMING_BAND_SPEF)]"
puts $table [join {corner lane flop edge setup_clock setup_data setup_slack hold_clock hold_data hold_slack} \t]

foreach lane {0 1} {
  set ports [get_ports "adc_data$lane\[*\]"]
  set data_pins [get_fanout -from $ports -endpoints_only -flat]
  if {[llength $data_pins] != 8} {
    stop "lane $lane: the data pins reach [llength $data_pins] endpoints, not eight capture flops"
  }
  foreach pin $data_pins {
    set row [list $corner $lane [get_full_name [$pin instance]]]
    set edges {}
    foreach side {max min} {
      set ends [find_timing_paths -from $ports -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] != 1 || ![[lindex $ends 0] is_check]} {
        stop "lane $lane: no $side check at [get_full_name $pin]"
      }
      set end [lindex $ends 0]
      set clock_path [$end target_clk_path]
      if {$clock_path eq "NULL"} {
        stop "lane $lane: no capture clock at [get_full_name $pin]"
      }
      lappend edges [expr {[[$clock_path start_path] edge] eq "^" ? "rise" : "fall"}]
      # with OCV a setup check takes the early capture clock, a hold check the late one
      set clock_side [expr {$side eq "max" ? "min" : "max"}]
      foreach value [list [from_pad $clock_path $clock_side] [from_pad [$end path] $side] [ns [$end slack]]] {
        lappend row [format %.4f $value]
      }
    }
    if {[lindex $edges 0] ne [lindex $edges 1]} {
      stop "lane $lane: setup and hold of [get_full_name $pin] are captured on different edges"
    }
    set row [linsert $row 3 [lindex $edges 0]]
    puts $table [join $row \t]
  }
}
close $table
file rename -force $reports/lane_$corner.tsv.part $reports/lane_$corner.tsv
puts "pass  lane_report: lane arrivals, $stamp: 16 capture flops measured, in $reports/lane_$corner.tsv"

report_checks -from [get_ports {adc_data0[*] adc_data1[*]}] -path_delay min_max -group_path_count 2 \
  -format full_clock_expanded -fields {slew cap} -digits 3 > $reports/lane_${corner}_paths.txt
