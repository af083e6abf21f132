source $::env(PHRAE_DDM_FLOW)/read.tcl
set source_odb $::env(LANE_DESIGN_INPUT)
set result_odb $::env(LANE_DESIGN_OUTPUT)
if {![file isfile $source_odb]} {
  puts "FAIL  cannot read $source_odb"
  exit 2
}
read_db $source_odb
read_sdc $::env(PHRAE_DDM_SDC)
source $::env(PHRAE_DDM_FLOW)/wire_rc.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc stop {message} {
  puts "FAIL  $message"
  exit 2
}

# Database objects once each, in the order first met. An lsort of them
# orders their handles, which spell the objects' memory addresses: the
# third and fourth whole runs removed the same ties and nets in different
# orders, so the cells built after them took other database ids, and the
# global routing and everything after it differed from the same placed
# chip (runs/signoff_run_4.rst).
proc unique_objects {objects} {
  set seen {}
  set kept {}
  foreach object $objects {
    if {[dict exists $seen $object]} continue
    dict set seen $object 1
    lappend kept $object
  }
  return $kept
}

proc master {name} {
  return [[ord::get_db] findMaster $name]
}

proc is_capture_flop {inst} {
  return [regexp {u_capture\.(rise|fall)_sample} [$inst getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  stop "[$inst getName] drives no net"
}

proc data_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
}

# One pin's path: pad net, the chain to the rising-edge flop's D net (the tap),
# the extra stages from the tap to the falling-edge flop's D net, and any tie
# cells that hold the chain's side inputs.
proc trace_pin {pad} {
  set pad_net [[$pad findITerm p2c] getNet]
  set net $pad_net
  set main {}
  set tap NULL
  while {$tap eq "NULL"} {
    set loads [data_loads $net]
    set flops [lmap inst $loads {expr {[is_capture_flop $inst] ? $inst : [continue]}}]
    set cells [lmap inst $loads {expr {[is_capture_flop $inst] ? [continue] : $inst}}]
    if {[llength $flops] == 1 && [llength $cells] == 1} {
      set tap $net
      break
    }
    if {[llength $flops] != 0 || [llength $cells] != 1 || [llength $main] > 400} {
      stop "[$pad getName]: no single delay chain from the pad to a capture flop"
    }
    lappend main [lindex $cells 0]
    set net [output_net [lindex $cells 0]]
  }
  set rise_flop [lindex $flops 0]
  set extra {}
  set net [output_net [lindex $cells 0]]
  lappend extra [lindex $cells 0]
  while {1} {
    set loads [data_loads $net]
    if {[llength $loads] == 1 && [is_capture_flop [lindex $loads 0]]} break
    if {[llength $loads] != 1 || [llength $extra] > 16} {
      stop "[$pad getName]: no single delay chain from [$tap getName] to a falling-edge flop ([llength $loads] loads on [$net getName])"
    }
    lappend extra [lindex $loads 0]
    set net [output_net [lindex $loads 0]]
  }
  set fall_flop [lindex $loads 0]
  if {![string match *rise_sample* [$rise_flop getName]] || ![string match *fall_sample* [$fall_flop getName]]} {
    stop "[$pad getName]: chain ends at [$rise_flop getName] and [$fall_flop getName]"
  }
  set ties {}
  foreach inst [concat $main $extra] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          lappend ties [$driver getInst]
        }
      }
    }
  }
  return [dict create pad_net $pad_net tap $tap fall_net $net main $main extra $extra \
    ties [unique_objects $ties] rise_flop $rise_flop fall_flop $fall_flop]
}

proc remove_cells {insts} {
  foreach inst $insts {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}

# Chain nets and cells that only this chain uses go; the pad net, the tap and
# the falling-edge flop's net stay with their flops.
proc clear_chain {chain} {
  set keep [list [dict get $chain pad_net] [dict get $chain tap] [dict get $chain fall_net]]
  set nets {}
  foreach inst [concat [dict get $chain main] [dict get $chain extra] [dict get $chain ties]] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch -exact $keep $net] < 0 && [$net getSigType] eq "SIGNAL"} {
        lappend nets $net
      }
    }
  }
  remove_cells [concat [dict get $chain main] [dict get $chain extra] [dict get $chain ties]]
  foreach net [unique_objects $nets] {
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
  }
}

# New cells go in chain order along a snake of rows east of the group, one
# lane's four chains one after the other, so that each stage drives a short
# wire to the next. Legalization then only resolves overlaps.
proc new_cell {master_name name} {
  global cursor lane_row_width
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [master $master_name] $name]
  lassign $cursor x0 y0 offset row
  set width [ord::dbu_to_microns [[master $master_name] getWidth]]
  if {$offset + $width > $lane_row_width} {
    set offset 0.0
    incr row
  }
  set x [expr {$row % 2 ? $x0 + $lane_row_width - $offset - $width : $x0 + $offset}]
  place_on_row $inst [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$y0 + $row * 3.78}]]
  set cursor [list $x0 $y0 [expr {$offset + $width + 0.48}] $row]
  $inst setPlacementStatus PLACED
  return $inst
}

# A new cell takes the nearest row's y, a site of that row and the row's
# orientation. The final cells are held FIRM through legalization, which
# leaves them where they are, so a cell set down unflipped on a flipped row
# would have its supply pins on the opposite rails; on the third routed chip
# 729 of them did, and sign-off's grid check found their supply pins cut off.
proc place_on_row {inst x y} {
  global lane_rows lane_row_base
  if {![info exists lane_rows]} {
    set lane_rows {}
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      dict lappend lane_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    set lane_row_base [tcl::mathfunc::min {*}[dict keys $lane_rows]]
  }
  set row_y [expr {$lane_row_base + round(double($y - $lane_row_base) / 3780) * 3780}]
  if {![dict exists $lane_rows $row_y]} {
    error "no row at y [ord::dbu_to_microns $row_y] um for [$inst getName]"
  }
  foreach span [dict get $lane_rows $row_y] {
    lassign $span x_min x_max orient site
    if {$x >= $x_min && $x < $x_max} {
      $inst setOrient $orient
      $inst setLocation [expr {$x_min + round(double($x - $x_min) / $site) * $site}] $row_y
      return
    }
  }
  error "no row under x [ord::dbu_to_microns $x] um at y [ord::dbu_to_microns $row_y] um for [$inst getName]"
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# A stage list is a sequence of trim, pair, taper, large, dly3 and dly1. A pair is
# a nand4 and a nor4 with their side inputs tied: its rising edge passes both
# stacked transistor chains, its falling edge neither, so it adds rise-to-fall
# skew that cancels the pad's slower falling arc. A large stage is two inv_16.
proc build_stages {prefix from to stages} {
  set net $from
  set count [llength $stages]
  set index 0
  set cells {}
  foreach stage $stages {
    incr index
    set out [expr {$index == $count ? $to : [new_net ${prefix}_$index]}]
    switch $stage {
      pair {
        set middle [new_net ${prefix}_${index}_inverted]
        set high [new_cell sg13g2_tiehi ${prefix}_${index}_high]
        set low [new_cell sg13g2_tielo ${prefix}_${index}_low]
        set high_net [new_net ${prefix}_${index}_high]
        set low_net [new_net ${prefix}_${index}_low]
        [$high findITerm L_HI] connect $high_net
        [$low findITerm L_LO] connect $low_net
        set nand [new_cell sg13g2_nand4_1 ${prefix}_${index}_nand]
        set nor [new_cell sg13g2_nor4_1 ${prefix}_${index}_nor]
        [$nand findITerm A] connect $net
        foreach pin {B C D} {
          [$nand findITerm $pin] connect $high_net
          [$nor findITerm $pin] connect $low_net
        }
        [$nand findITerm Y] connect $middle
        [$nor findITerm A] connect $middle
        [$nor findITerm Y] connect $out
        lappend cells $high $low $nand $nor
      }
      large {
        set first [new_cell sg13g2_inv_16 ${prefix}_${index}_first]
        set second [new_cell sg13g2_inv_16 ${prefix}_${index}_second]
        set middle [new_net ${prefix}_${index}_inverted]
        [$first findITerm A] connect $net
        [$first findITerm Y] connect $middle
        [$second findITerm A] connect $middle
        [$second findITerm Y] connect $out
        lappend cells $first $second
      }
      taper {
        set cell [new_cell sg13g2_buf_4 ${prefix}_$index]
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $out
        lappend cells $cell
      }
      trim {
        set cell [new_cell sg13g2_buf_1 ${prefix}_$index]
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $out
        lappend cells $cell
      }
      dly3 - dly1 {
        set cell [new_cell sg13g2_dlygate4sd[string index $stage 3]_1 ${prefix}_$index]
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $out
        lappend cells $cell
      }
      default {
        stop "unknown stage $stage"
      }
    }
    set net $out
  }
  return $cells
}

proc repeat {count item} {
  return [lrepeat $count $item]
}

proc build_pin {chain prefix main extra} {
  clear_chain $chain
  set cells [build_stages ${prefix}_rise [dict get $chain pad_net] [dict get $chain tap] $main]
  if {[llength $extra]} {
    lappend cells {*}[build_stages ${prefix}_fall [dict get $chain tap] [dict get $chain fall_net] $extra]
  } else {
    stop "$prefix: the falling-edge flop needs at least one stage after the tap"
  }
  return $cells
}

proc lane_pads {lane} {
  set pads {}
  foreach pin {0 1 2 3} {
    set pad [[ord::get_db_block] findInst u_pad_west_adc_data${lane}_$pin]
    if {$pad eq "NULL"} { stop "no pad u_pad_west_adc_data${lane}_$pin" }
    lappend pads $pad
  }
  return $pads
}

proc build_lane {lane main extra {trims {0 0 1 0 2 0 3 0}}} {
  global cursor
  set mux [[ord::get_db_block] findInst u_lane${lane}_clock_mux.u_cell]
  lassign [$mux getLocation] x y
  set cursor [list [expr {[ord::dbu_to_microns $x] + 40.32}] [ord::dbu_to_microns $y] 0.0 0]
  set cells {}
  foreach pad [lane_pads $lane] pin {0 1 2 3} {
    set chain [trace_pin $pad]
    set stages [concat [repeat [dict get $trims $pin] trim] $main]
    lappend cells {*}[build_pin $chain u_front.u_lane$lane.u_capture.pin$pin $stages $extra]
  }
  return $cells
}

# worst setup slack at slow and hold slack at fast over a lane's flops of one edge
proc lane_slack {lane edge} {
  estimate_parasitics -placement
  set setup 1e9
  set hold 1e9
  foreach pad [lane_pads $lane] {
    set chain [trace_pin $pad]
    set flop [dict get $chain ${edge}_flop]
    set pin [get_pins -of_objects [get_cells [$flop getName]] -filter "lib_pin_name == D"]
    # a path end lives only until the next search, so its slack is read at once
    foreach {side corner} {max slow min fast} {
      set end [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner] 0]
      if {$end eq "" || ![$end is_check]} { stop "no $side check at [$flop getName]" }
      set slack($side) [expr {[$end slack] * 1e9}]
    }
    set setup [expr {min($setup, $slack(max))}]
    set hold [expr {min($hold, $slack(min))}]
  }
  return [list $setup $hold]
}

# setup slack at slow of each pin's flop of one edge, in pin order
proc pin_slacks {lane edge} {
  estimate_parasitics -placement
  set slacks {}
  foreach pad [lane_pads $lane] {
    set flop [dict get [trace_pin $pad] ${edge}_flop]
    set pin [get_pins -of_objects [get_cells [$flop getName]] -filter "lib_pin_name == D"]
    set end [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
    if {$end eq "" || ![$end is_check]} { stop "no setup check at [$flop getName]" }
    lappend slacks [expr {[$end slack] * 1e9}]
  }
  return $slacks
}

# The four pins of a lane come from pads at different distances, and on the
# fourth routed chip lane 0's data arrivals spread by 0.24 ns over its rising
# edge flops and 0.42 ns over its falling edge ones, in pad order. Each pin
# whose flops both have a step of setup slack over the lane's worst gets one
# more sg13g2_buf_1 ahead of its chain, until none has.
proc trim_lane {lane main extra} {
  set trims {0 0 1 0 2 0 3 0}
  for {set round 1} {$round <= 8} {incr round} {
    build_lane $lane $main $extra $trims
    set rise [pin_slacks $lane rise]
    set fall [pin_slacks $lane fall]
    set rise_worst [tcl::mathfunc::min {*}$rise]
    set fall_worst [tcl::mathfunc::min {*}$fall]
    puts [format "lane %d trim round %d: %s, rise slack %s, fall slack %s" $lane $round $trims \
      [lmap value $rise {format %.3f $value}] [lmap value $fall {format %.3f $value}]]
    set added 0
    foreach pin {0 1 2 3} rise_slack $rise fall_slack $fall {
      if {min($rise_slack - $rise_worst, $fall_slack - $fall_worst) >= $::lane_trim_step} {
        dict incr trims $pin
        incr added
      }
    }
    if {!$added} break
  }
  return $trims
}
set lane_trim_step 0.1

# A nor4 driving an inv_16 is ten times slower at slow than at fast, so a
# buffer drives the first large inverter.
proc stages {pairs large dly3 dly1} {
  set taper [expr {$large > 0 ? "taper" : ""}]
  return [concat [repeat $pairs pair] $taper [repeat $large large] [repeat $dly3 dly3] [repeat $dly1 dly1]]
}

if {![info exists lane_large_pairs]} { set lane_large_pairs 0 }
if {![info exists lane_row_width]} { set lane_row_width 60.0 }
if {![info exists lane_dly3_counts]} { set lane_dly3_counts {13 14} }

# Search per lane: first the chain to the tap against the rising-edge flops,
# then the extra stages against the falling-edge flops. Each candidate is
# built and timed, and the one with the best worse-of-two slack stays. Three
# pairs cancel most of the pad's falling-arc excess at the slow corner, as
# worked out from the kit's Liberty, so only the stage counts are searched.
proc tune_lane {lane} {
  set best {}
  global lane_dly3_counts lane_large_pairs
  foreach pairs {3} {
    foreach dly3 $lane_dly3_counts {
      foreach dly1 {0 1 2} {
        set main [stages $pairs $lane_large_pairs $dly3 $dly1]
        build_lane $lane $main {dly3}
        lassign [lane_slack $lane rise] setup hold
        set score [expr {min($setup, $hold)}]
        puts [format "lane %d rise: %d pairs %2d dly3 %d dly1  setup %7.3f hold %7.3f" $lane $pairs $dly3 $dly1 $setup $hold]
        if {$best eq "" || $score > [lindex $best 0]} { set best [list $score $main] }
      }
    }
  }
  set main [lindex $best 1]
  set count [llength [lsearch -all -exact $main dly3]]
  if {$count == [lindex $lane_dly3_counts 0] || $count == [lindex $lane_dly3_counts end]} {
    puts "note: lane $lane takes $count dly3 stages, at the edge of the searched counts $lane_dly3_counts"
  }
  set best {}
  foreach dly3 {0 1 2} {
    foreach dly1 {0 1 2} {
      if {$dly3 + $dly1 == 0} continue
      set extra [stages 0 0 $dly3 $dly1]
      build_lane $lane $main $extra
      lassign [lane_slack $lane fall] setup hold
      set score [expr {min($setup, $hold)}]
      puts [format "lane %d fall: %d dly3 %d dly1  setup %7.3f hold %7.3f" $lane $dly3 $dly1 $setup $hold]
      if {$best eq "" || $score > [lindex $best 0]} { set best [list $score $extra] }
    }
  }
  return [list $main [lindex $best 1]]
}

set designs {}
foreach lane {0 1} {
  lassign [tune_lane $lane] main extra
  dict set designs $lane [list $main $extra [trim_lane $lane $main $extra]]
}

# final build, legalized and fixed like the rest of the group
set new_cells {}
dict for {lane design} $designs {
  lassign $design main extra trims
  lappend new_cells {*}[build_lane $lane $main $extra $trims]
  puts "lane $lane design: tap after [llength $main] stages ($main), falling-edge flop after $extra, trims $trims"
}
# the chains keep their order and the cells around them make room
foreach inst $new_cells {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
detailed_placement
check_placement -verbose
set misoriented 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  foreach span [dict get $lane_rows $y] {
    lassign $span x_min x_max orient
    if {$x >= $x_min && $x < $x_max && [$inst getOrient] ne $orient} { incr misoriented }
  }
}
if {$misoriented} {
  error "$misoriented new capture cells do not match their row's orientation"
}

foreach lane {0 1} {
  foreach edge {rise fall} {
    lassign [lane_slack $lane $edge] setup hold
    puts [format "lane %d %s-edge flops: setup at slow %.3f ns, hold at fast %.3f ns" $lane $edge $setup $hold]
  }
}
# global_connect passes over dont_touch cells, which left the new cells'
# supply pins open
foreach inst $new_cells {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $new_cells {
  $inst setDoNotTouch 1
}
write_db $result_odb
puts "written $result_odb with [llength $new_cells] new capture cells"
