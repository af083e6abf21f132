source $::env(PHRAE_DDM_FLOW)/read.tcl
read_db $build/3_place.odb
read_sdc $::env(PHRAE_DDM_SDC)
source $::env(PHRAE_DDM_FLOW)/wire_rc.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set top_chains {8 9}

# the core side of the pad on a port
proc pad_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { utl::error FLW 60 "no port $port" }
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    if {![[$pad getMaster] isPad]} continue
    foreach pin {p2c c2p} {
      set core_side [$pad findITerm $pin]
      if {$core_side ne "NULL" && [$core_side getNet] ne "NULL"} { return [$core_side getNet] }
    }
  }
  utl::error FLW 61 "no pad on $port"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# a net and the nets that buffers copy it to
proc buffered {net} {
  set found [dict create $net 1]
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && ![dict exists $found $output]} {
          dict set found $output 1
          lappend next $output
        }
      }
    }
    set front $next
  }
  return $found
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign [center $first] x0 y0
  lassign [center $second] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# A clock net leads back to its pad through buffers, inverters, clock gates
# and test clock muxes, and a mux is followed on its functional input.
proc clock_source {net test_nets} {
  set edge rise
  while {true} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { utl::error FLW 62 "clock net [$net getName] has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isPad]} {
      return [list [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName] $edge]
    }
    switch -glob $master {
      sg13g2_buf_* - sg13g2_dlygate* {
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_inv_* {
        set net [[$inst findITerm A] getNet]
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      }
      sg13g2_slgcp_* - sg13g2_lgcp_* {
        set net [[$inst findITerm CLK] getNet]
      }
      sg13g2_mux2_* {
        if {![dict exists $test_nets [[$inst findITerm S] getNet]]} {
          utl::error FLW 63 "[$inst getName] selects a clock without test_mode"
        }
        set net [[$inst findITerm A0] getNet]
      }
      default {
        utl::error FLW 64 "[$inst getName] ($master) on a clock path"
      }
    }
  }
}

# scan flops by clock source and edge
set test_nets [buffered [pad_net test_mode]]
set flops {}
set sources {}
set groups {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
  set clock [[$inst findITerm CLK] getNet]
  if {![dict exists $sources $clock]} {
    dict set sources $clock [clock_source $clock $test_nets]
  }
  lassign [dict get $sources $clock] group edge
  dict lappend groups $group $inst
  dict set group_of $inst $group
  dict set edge_of $inst $edge
  lappend flops $inst
}

# The lane capture flops are dont_touch, yet the chains and the scan enable
# reach them, and repair must buffer those nets up to their pins. They are
# released until repair is done and keep their cells.
set held {}
foreach inst $flops {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held [list $inst [$inst getMaster]]
  }
}

# scan enable: the pad's own net, or a buffer that it drives
set scan_enable [pad_net scan_en]
set enable_nets [buffered $scan_enable]
set joined 0
foreach inst $flops {
  set pin [$inst findITerm SCE]
  if {[$pin getNet] ne "NULL" && [dict exists $enable_nets [$pin getNet]]} continue
  $pin disconnect
  $pin connect $scan_enable
  incr joined
}
utl::report "$joined of [llength $flops] scan enables joined to [$scan_enable getName]"

# Location order: the index of each flop's cell on a Hilbert curve of 1024 x 1024
# cells over the core, which starts in its south-west corner and ends in its south-east.
set core [$block getCoreArea]
set side [expr {max([$core dx], [$core dy])}]
set cells 1024
foreach inst $flops {
  lassign [center $inst] x y
  set x [expr {min($cells - 1, ($x - [$core xMin]) * $cells / $side)}]
  set y [expr {min($cells - 1, ($y - [$core yMin]) * $cells / $side)}]
  set index 0
  for {set step [expr {$cells / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$cells - 1 - $x}]
        set y [expr {$cells - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  dict set curve_index $inst $index
}

proc by_location {insts curve_index} {
  set keyed [lmap inst $insts {list $inst [dict get $curve_index $inst]}]
  return [lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}]
}

# A run of flops along the curve is entered from the end nearer the previous
# cell. Two passes of 2-opt then reverse any stretch of up to 100 flops where
# that shortens the run, which removes most of the curve's long jumps.
proc run_from {previous insts} {
  if {[distance $previous [lindex $insts 0]] > [distance $previous [lindex $insts end]]} {
    set insts [lreverse $insts]
  }
  set cells [concat [list $previous] $insts]
  set points [lmap inst $cells {center $inst}]
  set count [llength $cells]
  for {set pass 0} {$pass < 2} {incr pass} {
    for {set first 1} {$first < $count - 2} {incr first} {
      lassign [lindex $points [expr {$first - 1}]] ax ay
      for {set last [expr {$first + 1}]} {$last < min($count - 1, $first + 100)} {incr last} {
        lassign [lindex $points $first] bx by
        lassign [lindex $points $last] cx cy
        lassign [lindex $points [expr {$last + 1}]] dx dy
        if {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy) <
            abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)} {
          set points [lreplace $points $first $last {*}[lreverse [lrange $points $first $last]]]
          set cells [lreplace $cells $first $last {*}[lreverse [lrange $cells $first $last]]]
        }
      }
    }
  }
  return [lrange $cells 1 end]
}

# The kit has no falling-edge flop, and a lane's falling-edge capture flops run
# on the inverted lane clock. Behind a rising-edge flop one would capture, half
# a cycle later, the bit that flop has just launched, and the pair would hold a
# single bit. Each chain therefore opens with one lane group, its inverted-clock
# flops right after the scan input pad. A lockup latch in front is no remedy,
# because it opens on the same falling edge.
set lanes {}
set largest ""
dict for {group members} $groups {
  set falling 0
  foreach inst $members {
    if {[dict get $edge_of $inst] eq "fall"} { incr falling }
  }
  utl::report "clock group $group: [llength $members] flops, $falling on the inverted clock"
  if {$falling} { lappend lanes $group }
  if {$largest eq "" || [llength $members] > [llength [dict get $groups $largest]]} { set largest $group }
}
set lanes [lsort $lanes]
if {[llength $lanes] != [llength $top_chains] || $largest in $lanes} {
  utl::error FLW 65 "inverted-clock flops in [llength $lanes] clock groups, for [llength $top_chains] chains"
}

# The largest group is split along the curve to balance the chains, and the
# other groups close the last chain, where the curve ends.
lassign $top_chains first_chain last_chain
set first_lane [lindex $lanes 0]
set shared [by_location [dict get $groups $largest] $curve_index]
set split [expr {[llength $flops] / 2 - [llength [dict get $groups $first_lane]]}]
if {$split < 0 || $split > [llength $shared]} { utl::error FLW 66 "no balanced split of $largest" }
dict set runs $first_chain [list [lrange $shared 0 [expr {$split - 1}]]]
dict set runs $last_chain [list [lrange $shared $split end]]
foreach group [lsort [dict keys $groups]] {
  if {$group ni $lanes && $group ne $largest} {
    dict lappend runs $last_chain [by_location [dict get $groups $group] $curve_index]
  }
}

# order: the lane's inverted-clock flops, its rising-edge flops, then each run
# in turn, the chain never ending on a synchronizer's first stage (stage1 of
# sync_bit and reset_sync, *_sync_stage of a FIFO)
set first_stage {\.stage1\$|_sync_stage\\?\[}

# A lockup latch follows every run whose clock differs from the next one, so
# no run ends on a first stage either: its last other flop moves to its end.
proc end_off_first_stage {run first_stage} {
  set last [expr {[llength $run] - 1}]
  while {$last > 0 && [regexp $first_stage [[lindex $run $last] getName]]} {
    incr last -1
  }
  if {[regexp $first_stage [[lindex $run $last] getName]]} {
    utl::error FLW 70 "a scan run holds only synchronizer first stages"
  }
  return [concat [lreplace $run $last $last] [list [lindex $run $last]]]
}

foreach chain $top_chains lane $lanes {
  set previous [[driver_of [pad_net "scan_in\[$chain\]"]] getInst]
  set falling {}
  set rising {}
  foreach inst [by_location [dict get $groups $lane] $curve_index] {
    if {[dict get $edge_of $inst] eq "fall"} { lappend falling $inst } else { lappend rising $inst }
  }
  set order [end_off_first_stage [run_from $previous $falling] $first_stage]
  foreach run [concat [list $rising] [dict get $runs $chain]] {
    if {![llength $run]} continue
    lappend order {*}[end_off_first_stage [run_from [lindex $order end] $run] $first_stage]
  }
  set end [expr {[llength $order] - 1}]
  set last_group [dict get $group_of [lindex $order end]]
  while {$end > 0 && [regexp $first_stage [[lindex $order $end] getName]]} {
    incr end -1
  }
  if {[dict get $group_of [lindex $order $end]] ne $last_group} {
    utl::error FLW 69 "chain $chain ends on a run of synchronizers"
  }
  dict set orders $chain [concat [lreplace $order $end $end] [list [lindex $order $end]]]
}

# The scan output pad takes the chain through the test_mode gate that the
# scan input pad feeds, found from the pad back through buffers and inverters.
proc scan_out_pin {port in_net} {
  set net [pad_net $port]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isPad]} break
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[$iterm getNet] eq $in_net} { return $iterm }
      lappend inputs $iterm
    }
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  utl::error FLW 67 "no gate on the way to $port takes [$in_net getName]"
}

# Stitch. A lockup latch, transparent while the launching flop's clock is
# low, holds each bit across a change of clock group for the later branch.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set rows {}
foreach chain $top_chains {
  set in_net [pad_net "scan_in\[$chain\]"]
  if {[llength [$in_net getITerms]] != 2} {
    utl::error FLW 68 "[$in_net getName] feeds more than its scan output gate"
  }
  set out_pin [scan_out_pin "scan_out\[$chain\]" $in_net]
  set previous [[driver_of $in_net] getInst]
  $out_pin disconnect
  set net $in_net
  set position 0
  set latches 0
  set wire 0
  foreach inst [dict get $orders $chain] {
    set group [dict get $group_of $inst]
    if {[dict exists $group_of $previous] && [dict get $group_of $previous] ne $group} {
      set name "scan_lockup_${chain}_$latches"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_tie"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block $name]
      [$latch findITerm Q] connect $net
      lassign [center $previous] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set phase [expr {[dict get $edge_of $previous] eq "rise" ? "low" : "high"}]
      lappend rows [list $chain $position $name [dict get $group_of $previous] $phase]
      incr position
      incr latches
    }

    set scan_in [$inst findITerm SCD]
    $scan_in disconnect
    $scan_in connect $net
    lappend rows [list $chain $position [$inst getName] $group [dict get $edge_of $inst]]
    incr position
    set wire [expr {$wire + [distance $previous $inst]}]
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getName]"]
      [$inst findITerm Q] connect $net
    }
    set previous $inst
  }
  $out_pin connect $net
  set wire [expr {$wire + [distance $previous [$out_pin getInst]]}]
  set members [dict get $orders $chain]
  utl::report "chain $chain: [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
  utl::report [format "chain %d: lockup latches %d, wire %.1f mm from pad to pad between cell centres" \
    $chain $latches [expr {$wire / 1e3 / [$block getDbUnitsPerMicron]}]]
}

# chain list, one line per element from the scan input: chain, position,
# instance, clock group and edge (a latch's transparent phase)
set chain_file [open $build/3_2_scan.chains w]
foreach row $rows {
  puts $chain_file [join $row " "]
}
close $chain_file

# The scan enable now reaches every flop, and the chains cross the die: both
# need repair, which passes over the test pins while case analysis holds them.
estimate_parasitics -placement
set test_pins [get_ports {test_mode scan_en scan_in[*]}]
unset_case_analysis $test_pins
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $test_pins
foreach entry $held {
  lassign $entry inst master
  if {[$inst getMaster] ne $master} {
    utl::warn FLW 70 "[$inst getName] kept as [$master getName], not [[$inst getMaster] getName]"
    $inst swapMaster $master
  }
}

# global_connect passes over dont_touch cells, such as the lane delay chains
set fixed [lmap entry $held {lindex $entry 0}]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend fixed $inst
  }
}
global_connect
foreach inst $fixed {
  $inst setDoNotTouch 1
}

detailed_placement -max_displacement {1500 1500}
check_placement -verbose
write_db $build/3_2_scan.odb

set stage 3_2_scan
file mkdir $build/reports
source $::env(PHRAE_DDM_FLOW)/report.tcl
