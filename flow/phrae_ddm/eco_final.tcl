# Chip ECO on a whole run's final database (flow/phrae_ddm/eco_final.mk),
# with the partition views of the partition ECO. It changes three kinds of
# cell, each chosen by a rule on the start database's extraction, then
# legalizes only those, routes only the nets that changed, and hands the
# database to the connection and final stages (connect.tcl, finish.tcl) in
# the ECO's own build folder:
#
# - setup: every sg13g2_buf_1 on a core setup path within the margin whose
#   stage takes more than the stage limit at the slow corner goes to
#   sg13g2_buf_4. The repair stage's repair_design puts such fanout buffers
#   on long routed nets in a pass that reads no electrical miss, and the
#   next pass's extraction reads them slow (fanout28431 in the sixth whole
#   run, runs/signoff_run_6.rst);
# - clock slew: the clock pins whose slew at the slow corner exceeds the
#   clock slew limit get a buffer at their centroid, on the net that drives
#   them. Sign-off's bar is 150 ps at the typical corner, and the five pins
#   that failed it in the sixth whole run, at 172 ps, sat 700 to 840 um from
#   their leaf buffer, a sg13g2_buf_16 that no size change helps;
# - lane trims: in each lane, a pin whose rising-edge data arrives last at
#   slow, by more than the trim step after the next pin in the setup or the
#   hold view, loses its last trim buffer (flow/lane_capture/design_2.tcl,
#   trim_lane). The lane stage sets trims on wires estimated from placement,
#   and in the sixth whole run lane 0's pin 0 took two, which the extraction
#   read as 0.07 to 0.18 ns too late against the other pins. Setup slack
#   ranks pins by their flops' setup times too, and missed that pin once
#   (runs/chip_eco_final_2.rst);
# - lane falling-edge branches: a pin whose falling-edge flop's data comes
#   after its rising-edge flop's by more than the trim step less than at
#   every other pin of its lane gets a sg13g2_buf_1 ahead of the
#   falling-edge flop. A lane's skew is the spread of clock less data over
#   both edges' flops, and on the first run of this ECO lane 0's pin 0 had
#   its falling-edge data 0.333 ns after its rising-edge data, against
#   0.407 to 0.424 ns at the other pins, which alone made a spread of
#   0.417 ns at slow (runs/chip_eco_final_1.rst).
source $::env(PHRAE_DDM_FLOW)/read.tcl
set start $::env(PHRAE_DDM_ECO_START)
set margin $::env(PHRAE_DDM_ECO_FINAL_SETUP_MARGIN)
set stage_limit $::env(PHRAE_DDM_ECO_FINAL_STAGE_DELAY)
set clock_slew_limit $::env(PHRAE_DDM_ECO_FINAL_CLOCK_SLEW)
set clock_buffer $::env(PHRAE_DDM_ECO_FINAL_CLOCK_BUFFER)
set trim_step $::env(PHRAE_DDM_ECO_FINAL_TRIM_STEP)
read_db $start.odb
set ::clock_tree_built 1
read_sdc $::env(PHRAE_DDM_SDC)
source $::env(PHRAE_DDM_FLOW)/wire_rc.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(PHRAE_DDM_FLOW)/channels.tcl
set spef_stem $start
proc read_extraction {} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${::spef_stem}_$corner.spef
  }
}
read_extraction
set lanes [get_ports {adc_data0[*] adc_data1[*]}]
set link_outputs [get_ports {host_tx_data[*]}]

source $::env(PHRAE_DDM_FLOW)/net_edits.tcl

# worst core clock setup at slow and hold at fast, the lane capture and the
# link outputs aside as in the repair stage
proc core_slacks {} {
  set_false_path -from $::lanes
  set_false_path -to $::link_outputs
  set figures {}
  foreach {side corner} {max slow min fast} {
    set worst 1e9
    foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
    }
    lappend figures $worst
  }
  unset_path_exceptions -from $::lanes
  unset_path_exceptions -to $::link_outputs
  return $figures
}

# setup slack at slow of each pin's rising-edge flop in a lane, in pin order
proc lane_rise_slacks {lane} {
  set slacks {}
  foreach pin {0 1 2 3} {
    set d [get_pins "u_front.u_lane$lane.u_capture.rise_sample\\\[$pin\\\]\$_DFF_P_/D"]
    set end [lindex [find_timing_paths -to $d -path_delay max -corner slow] 0]
    if {$end eq "" || ![$end is_check]} {
      utl::error FLW 80 "no setup check at lane $lane pin $pin's rising-edge flop"
    }
    lappend slacks [sta::time_sta_ui [$end slack]]
  }
  return $slacks
}

proc report_state {when} {
  lassign [core_slacks] setup hold
  utl::report [format "chip eco, %s: core setup %.3f ns at slow, hold %.3f ns at fast" $when $setup $hold]
  foreach lane {0 1} {
    utl::report [format "chip eco, %s: lane %d rising-edge setup slack by pin %s" $when $lane \
      [lmap value [lane_rise_slacks $lane] {format %.3f $value}]]
  }
}
report_state "start, on the extraction"

set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}
set touched {}

# Setup: the stages of each core endpoint under the margin, as report_checks
# prints them (Cap, Slew, Delay, Time, edge, pin, cell).
set_false_path -from $lanes
set_false_path -to $link_outputs
set names {}
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $margin] {
  lappend names [get_full_name [$end pin]]
}
set targets {}
foreach name $names {
  sta::redirect_string_begin
  report_checks -path_delay max -corner slow -to [get_pins $name] -fields {cap slew} -digits 4
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} break
    if {![regexp {^\s*[\d.]+\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+[v^]\s+(\S+)/\S+\s+\((\S+)\)} \
            $line -> delay inst master]} continue
    # the repair's hold buffers (hold*) keep their delay
    if {[string match hold* $inst]} continue
    if {$master eq "sg13g2_buf_1" && $delay > $stage_limit && ![dict exists $targets $inst]} {
      dict set targets $inst [list $delay $name]
    }
  }
}
unset_path_exceptions -from $lanes
unset_path_exceptions -to $link_outputs
utl::report "chip eco: [llength $names] core endpoints under $margin ns at slow"
dict for {inst found} $targets {
  lassign $found delay name
  utl::report [format "chip eco: %s (sg13g2_buf_1, %.3f ns) to sg13g2_buf_4, on the path to %s" $inst $delay $name]
  replace_cell $inst sg13g2_buf_4
  lappend touched [sta::sta_to_db_inst [get_cells $inst]]
}

# Clock slew: the flops' clock pins over the limit at the slow corner, by
# the net that drives them. Clock gates and tree buffers are left out: in
# the sixth whole run the five pins over sign-off's bar were flop clock
# pins, at 0.208 to 0.214 ns at slow, while clock gate pins up to 0.647 ns
# at slow were not among them.
set over {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {![$master isSequential] || [string match *lgcp* [$master getName]]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $clock_slew_limit} {
      dict lappend over [$net getName] [list [get_full_name $pin] $slew]
    }
  }
}
set index 0
dict for {name pins} $over {
  set x 0.0
  set y 0.0
  set load_pins {}
  foreach entry $pins {
    lassign $entry pin_name slew
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    lassign [$iterm getAvgXY] - pin_x pin_y
    set x [expr {$x + $pin_x / 1000.0}]
    set y [expr {$y + $pin_y / 1000.0}]
    lappend load_pins [get_pins $pin_name]
    utl::report [format "chip eco: clock pin %s on %s at %.3f ns" $pin_name $name $slew]
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  insert_buffer -buffer_cell $clock_buffer -load_pins $load_pins -location [list $x $y] \
    -buffer_name eco_clock_$index -net_name eco_clock_net_$index
  # the buffer's name takes a suffix: it is found as the loads' new driver
  set buffer NULL
  foreach iterm [[[sta::sta_to_db_pin [lindex $load_pins 0]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $clock_buffer} {
    utl::error FLW 84 "no $clock_buffer drives the clock pins of $name after the insertion"
  }
  utl::report [format "chip eco: %s %s at (%.1f, %.1f) drives %d pins of %s" \
    $clock_buffer [$buffer getName] $x $y [llength $pins] $name]
  lappend touched $buffer
  incr index
}

# Data arrival at slow from the data port at a flop's D pin: the latest
# (max, the setup view's) or the earliest (min, the hold view's).
proc data_arrival {pin_name {side min}} {
  set end [lindex [find_timing_paths -to [get_pins $pin_name] -path_delay $side -corner slow] 0]
  if {$end eq "" || ![$end is_check]} {
    utl::error FLW 86 "no $side-delay check at $pin_name"
  }
  return [sta::time_sta_ui [[$end path] arrival]]
}

# Lane trims, one buffer out per lane at most. A lane's rising-edge flops
# share one clock arrival, so the pin whose rising-edge data arrives last has
# the lowest clock less data, the figure whose spread the lane skew limits.
# Setup slack would rank the pins by the flops' setup times too. Both views
# are read, and the one where the latest pin trails the next by most decides.
foreach lane {0 1} {
  set gap -1
  foreach side {max min} {
    set arrivals {}
    foreach pin {0 1 2 3} {
      lappend arrivals [data_arrival "u_front.u_lane$lane.u_capture.rise_sample\\\[$pin\\\]\$_DFF_P_/D" $side]
    }
    utl::report [format "chip eco: lane %d rising-edge data arrival at slow (%s) by pin %s ns" $lane $side \
      [lmap value $arrivals {format %.3f $value}]]
    set order [lsort -real -decreasing -indices $arrivals]
    set side_gap [expr {[lindex $arrivals [lindex $order 0]] - [lindex $arrivals [lindex $order 1]]}]
    if {$side_gap > $gap} {
      set gap $side_gap
      set worst [lindex $order 0]
    }
  }
  set prefix u_front.u_lane$lane.u_capture.pin${worst}_rise
  set trims 0
  while {1} {
    set inst [$block findInst ${prefix}_[expr {$trims + 1}]]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_buf_1"} break
    incr trims
  }
  if {$gap <= $trim_step || $trims == 0} {
    utl::report [format "chip eco: lane %d pin %d is the latest by %.3f ns with %d trim buffers; kept" $lane $worst $gap $trims]
    continue
  }
  set inst [$block findInst ${prefix}_$trims]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  foreach iterm [$out_net getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} continue
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $in_net
    $load setDoNotTouch $held
  }
  utl::report [format "chip eco: lane %d pin %d is the latest by %.3f ns; trim buffer %s out of %d" \
    $lane $worst $gap [$inst getName] $trims]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# Lane falling-edge branches: the earliest data arrival at slow at each
# pin's two flops, from the data port.
set master_buf1 [[ord::get_db] findMaster sg13g2_buf_1]
foreach lane {0 1} {
  set gaps {}
  foreach pin {0 1 2 3} {
    set flop "u_front.u_lane$lane.u_capture"
    set fall [data_arrival "$flop.fall_sample\\\[$pin\\\]\$_DFF_P_/D"]
    set rise [data_arrival "$flop.rise_sample\\\[$pin\\\]\$_DFF_P_/D"]
    lappend gaps [expr {$fall - $rise}]
  }
  utl::report [format "chip eco: lane %d falling-edge data after rising-edge data by pin %s ns" $lane \
    [lmap gap $gaps {format %.3f $gap}]]
  foreach pin {0 1 2 3} {
    set others [lreplace $gaps $pin $pin]
    set shortest [tcl::mathfunc::min {*}$others]
    if {[lindex $gaps $pin] >= $shortest - $trim_step} continue
    set flop [$block findInst "u_front.u_lane$lane.u_capture.fall_sample\\\[$pin\\\]\$_DFF_P_"]
    if {$flop eq "NULL"} {
      utl::error FLW 87 "no falling-edge flop for lane $lane pin $pin"
    }
    set d [$flop findITerm D]
    set old_net [$d getNet]
    set name u_front.u_lane$lane.u_capture.pin${pin}_eco_fall
    set buffer [odb::dbInst_create $block $master_buf1 $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    set held [$flop isDoNotTouch]
    $flop setDoNotTouch 0
    $d disconnect
    $d connect $new_net
    $flop setDoNotTouch $held
    [$buffer findITerm A] connect $old_net
    [$buffer findITerm X] connect $new_net
    lassign [$flop getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend touched $buffer
    utl::report [format "chip eco: lane %d pin %d falling-edge data %.3f ns after rising-edge, %.3f ns at the nearest other pin; %s ahead of the falling-edge flop" \
      $lane $pin [lindex $gaps $pin] $shortest $name]
  }
}
global_connect

# The figures as the edits leave them: new and changed nets from placement,
# the rest extracted.
estimate_parasitics -placement
read_extraction
report_state "after the edits, changed nets estimated"

# Only the new and resized cells move: every other cell is held, and the
# channels are hard blockages through the legalization (channels.tcl).
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $touched} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
harden_channels $block
detailed_placement -max_displacement {1500 1500}
soften_channels $block
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $touched {
  lassign [$inst getLocation] x y
  utl::report [format "chip eco: %s (%s) at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# every moved cell must have pin access before routing (access.tcl)
set access_log $build/logs/eco_final_access.log
write_db $build/eco_final_access.odb
catch {exec env ACCESS_ODB=$build/eco_final_access.odb \
  openroad -exit -no_init -no_splash -threads $::env(PHRAE_DDM_ROUTE_THREADS) \
  $::env(PHRAE_DDM_FLOW)/access.tcl > $access_log 2>@1}
set access_file [open $access_log]
set access_text [read $access_file]
close $access_file
if {[regexp {No access point for (\S+)} $access_text -> blocked]} {
  utl::error FLW 81 "pin access: no access point for $blocked, log $access_log"
}
if {![regexp -line {^pin access: complete$} $access_text]} {
  utl::error FLW 82 "pin access check ended without a verdict, log $access_log"
}
file delete $build/eco_final_access.odb

set_routing_layers -signal Metal2-TopMetal2 -clock Metal4-Metal5
foreach {layer adjustment} {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.2 TopMetal2 0.2} {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_thread_count $::env(PHRAE_DDM_ROUTE_THREADS)
set changed [destroy_changed_wires $before]
utl::report "chip eco: $changed nets changed"
global_route -allow_congestion
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
filler_placement $fill_cells
global_connect
check_placement -verbose
set route_args [list -droute_end_iter 64 -output_drc $build/reports/eco_final_drc.rpt -verbose 1]
detailed_route {*}$route_args

# up to two rounds of diodes on nets that the new routes leave over the
# antenna rule, as in the repair stage
for {set round 1} {$round <= 2} {incr round} {
  set violations [check_antennas]
  if {!$violations} break
  utl::report "chip eco: $violations antenna nets after routing, diode round $round"
  set before_diodes {}
  foreach net [$block getNets] {
    dict set before_diodes [$net getName] [net_pins $net]
  }
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion
  check_placement -verbose
  destroy_changed_wires $before_diodes
  global_route -allow_congestion
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route {*}$route_args
}
if {![design_is_routed]} {
  utl::error FLW 83 "the design has unrouted nets after the chip eco"
}
check_antennas -report_file $build/reports/eco_final_antennas.rpt
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}
write_db $build/5_3_eco.odb
utl::report "chip eco: written $build/5_3_eco.odb"
