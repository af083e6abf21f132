source $::env(PHRAE_DDM_FLOW)/read.tcl
read_db $build/3_2_scan.odb
read_sdc $::env(PHRAE_DDM_SDC)
source $::env(PHRAE_DDM_FLOW)/wire_rc.tcl
set block [ord::get_db_block]

# Clock nets route on Metal4 and Metal5 only, at about a quarter of the
# resistance per micron of the kit's default clock wire.
set_wire_rc -clock -layers {Metal4 Metal5}

# The partitions' clock pins carry their own trees' insertion in their timing
# views, so the tree builder feeds them ahead of the other sinks.
set pad_out [[[$block findInst u_pad_south_core_clk] findITerm p2c] getNet]
set partition_pins {}
foreach pin [get_pins -of_objects [get_nets [$pad_out getName]]] {
  if {[get_property [$pin instance] ref_name] eq "ddm_band"} {
    lappend partition_pins $pin
  }
}

# The lane capture cells are a fixed group that no repair may change, but the
# tree must reach their flops' clock pins, so those are released for it.
set capture_flops {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [$inst findITerm CLK] ne "NULL"} {
    lappend capture_flops $inst
    $inst setDoNotTouch 0
  }
}

estimate_parasitics -placement
repair_clock_inverters

# channels of the floorplan, in microns
proc box {name} {
  set box [[$::block findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / 1000.0}}]
}
lassign [box u_band0] band_west band_bottom - band_top
lassign [box u_band3] - - band_east
set south_y [expr {([lindex [box u_bank4.u_sram.u_macro] 3] + $band_bottom) / 2}]
set north_y [expr {($band_top + [lindex [box u_bank0.u_sram.u_macro] 1]) / 2}]
set column_edges {}
foreach {left right} {u_band0 u_band1 u_band1 u_band2 u_band2 u_band3} {
  lappend column_edges [expr {([lindex [box $left] 2] + [lindex [box $right] 0]) / 2}]
}
set west_x [expr {$band_west - 50}]
set east_x [expr {$band_east + 40}]
lassign [[[$block findInst u_pad_south_core_clk] findITerm p2c] getAvgXY] found pad_x pad_y
set pad_x [expr {$pad_x / 1000.0}]
set pad_y [expr {$pad_y / 1000.0}]
set riser_x [lindex $column_edges 0]
foreach edge $column_edges {
  if {abs($edge - $pad_x) < abs($riser_x - $pad_x)} { set riser_x $edge }
}

# Trunk of buf_16 from the pad into the south channel, up the partition
# channel nearest the pad and along both channels to a hub in each region.
# The tree builder alone roots at the middle of the die and doubles back
# through the partition channels, 4 ns from the earliest sink to the latest.
# On Metal4 and Metal5 a buf_16 drives 1100 um of trunk in about 0.25 ns.
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set trunk_spacing 1100
set trunk_buffers 0
proc trunk_buffer {net x y} {
  set name clock_trunk_$::trunk_buffers
  incr ::trunk_buffers
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  set output [odb::dbNet_create $::block $name]
  $output setSigType CLOCK
  $inst setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  return $output
}
proc trunk_chain {net x y points} {
  foreach point $points {
    lassign $point to_x to_y
    set across [expr {abs($to_x - $x)}]
    set length [expr {$across + abs($to_y - $y)}]
    set count [expr {int(ceil($length / $::trunk_spacing))}]
    for {set step 1} {$step <= $count} {incr step} {
      set run [expr {$length * $step / $count}]
      if {$run <= $across} {
        set net [trunk_buffer $net [expr {$x + ($to_x > $x ? $run : -$run)}] $y]
      } else {
        set net [trunk_buffer $net $to_x [expr {$y + ($to_y > $y ? 1 : -1) * ($run - $across)}]]
      }
    }
    set x $to_x
    set y $to_y
  }
  return $net
}

# A bank's clock gate also clocks the bank's registers beside the readout, up
# to 1.8 mm from the bank, and the tree below the one gate then spans both
# places: on a trial of this flow bank 2's latest register arrived 1.4 ns
# after the gate's output, behind two wire repeaters, and set the target that
# every other sink was balanced to. A gate whose loads fall into groups more
# than 400 um apart along the longer side gets a copy for each further group,
# with the same clock, enable and test enable, placed at the group's centroid;
# the copy's clock pin then joins the trunk region where it stands. Sign-off's
# equivalence proves clock gates as enables and allows cloned gates.
proc load_groups {loads} {
  if {[llength $loads] < 2} { return [list $loads] }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set gap 0
  set cut 0
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set step [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$step > $gap} {
      set gap $step
      set cut $index
    }
  }
  if {$gap <= 400000} { return [list $loads] }
  return [concat [load_groups [lrange $sorted 0 [expr {$cut - 1}]]] [load_groups [lrange $sorted $cut end]]]
}
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set gate_copies 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $gate_master} continue
  set output [$inst findITerm GCLK]
  if {[$output getNet] eq "NULL"} continue
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]] }
  }
  set groups [load_groups $loads]
  if {[llength $groups] < 2} continue
  # the group with the most loads stays on the gate
  set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
  set number 0
  foreach group [lrange $groups 1 end] {
    incr number
    set name [$inst getName]_copy$number
    set copy [odb::dbInst_create $block $gate_master $name]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $net
    }
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    $copy setLocation [expr {int($x)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
    incr gate_copies
    utl::report "clock gate [$inst getName]: [llength $group] of [llength $loads] loads on $name at ([expr {$x / 1000}], [expr {$y / 1000}])"
  }
}
utl::report "core clock tree: $gate_copies clock gate copies for distant load groups"

# regions: a column of the south or north channel, the west or east strip
set regions {}
set partition_loads {}
foreach iterm [$pad_out getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[[[$iterm getInst] getMaster] getName] eq "ddm_band"} {
    lappend partition_loads $iterm
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x / 1000.0}]
  set y [expr {$y / 1000.0}]
  if {$y > $band_bottom && $y < $band_top && ($x < $band_west || $x > $band_east)} {
    set region [expr {$x < $band_west ? "west" : "east"}]
  } else {
    set column 0
    foreach edge $column_edges {
      if {$x >= $edge} { incr column }
    }
    set region [expr {$y < ($band_bottom + $band_top) / 2 ? "south" : "north"}]$column
  }
  dict lappend regions $region $iterm
}

set south_net [trunk_chain $pad_out $pad_x $pad_y [list [list $riser_x $south_y]]]
set north_net [trunk_chain $south_net $riser_x $south_y [list [list $riser_x $north_y]]]

set tree_nets {}
dict for {region iterms} $regions {
  set sum 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum [expr {$sum + ([string match {[we]*} $region] ? $y : $x) / 1000.0}]
  }
  set middle [expr {$sum / [llength $iterms]}]
  switch -glob $region {
    south* { set net [trunk_chain $south_net $riser_x $south_y [list [list $middle $south_y]]] }
    north* { set net [trunk_chain $north_net $riser_x $north_y [list [list $middle $north_y]]] }
    west { set net [trunk_chain $south_net $riser_x $south_y [list [list $west_x $south_y] [list $west_x $middle]]] }
    east { set net [trunk_chain $south_net $riser_x $south_y [list [list $east_x $south_y] [list $east_x $middle]]] }
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tree_nets [$net getName]
}

# each partition pin on a chain of its own, balanced below
set partition_net [trunk_buffer $south_net $riser_x $south_y]
foreach iterm $partition_loads {
  lassign [$iterm getAvgXY] found x y
  set net [trunk_chain $partition_net $riser_x $south_y [list [list [expr {$x / 1000.0}] $south_y]]]
  if {$net eq $partition_net} {
    set net [trunk_buffer $net [expr {$x / 1000.0}] $south_y]
  }
  $iterm disconnect
  $iterm connect $net
}
utl::report "core clock trunk: $trunk_buffers buffers, [dict size $regions] regions"

# Clock buffers may stand in the partition channels, other cells not.
source $::env(PHRAE_DDM_FLOW)/channels.tcl
soften_channels $block
detailed_placement -max_displacement {1000 1000}
estimate_parasitics -placement

# The tree builder works below the hubs, the clock gates and the test clock
# muxes. Liberty's fanout limit of 8 binds the tree too, at the leaves and at
# the root.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" || [string match *_clock_mux.u_cell [$inst getName]]} {
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend tree_nets [[$output getNet] getName]
    }
  }
}
# The tree builder copies a clock gate whose sinks lie further apart than its
# longest wire, and hangs part of the sinks on the copy; with -clk_nets the
# copy's output net is not in the list, so its sinks get no tree and the
# balancing below rose to its ceiling. It leaves fixed drivers alone, so the
# driver of every listed net (trunk buffers, clock gates and test clock muxes)
# is held FIRM for the build and released after it; the tree below each of
# them is built from -clk_nets as before.
set held_gates {}
foreach name $tree_nets {
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held_gates $inst
  }
}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 800 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -clk_nets [join $tree_nets]
foreach inst $held_gates {
  $inst setPlacementStatus PLACED
}
utl::report "core clock tree: [llength $held_gates] drivers of listed nets held in place"

# Any copied gate now stops the stage, as does any open clock pin.
foreach inst [$block getInsts] {
  if {[string match clone_* [$inst getName]]} {
    utl::error FLW 71 "the tree builder copied [$inst getName]"
  }
}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] eq "NULL"} {
    utl::error FLW 72 "clock pin of [$inst getName] is not connected"
  }
}

# A branch point that falls on a map bank is moved off it, and its buffer can
# end 1 mm from the flops it drives, behind a wire that the router lengthens
# further around the bank. Such a buffer goes to its flops' centroid.
set moved 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend points [lrange [$iterm getAvgXY] 1 2] }
  }
  if {![llength $points]} continue
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set spread [tcl::mathfunc::max {*}[lmap point $points {expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}}]]
  lassign [$driver getAvgXY] found driver_x driver_y
  if {$spread < 200000 && abs($driver_x - $x) + abs($driver_y - $y) > 250000} {
    [$driver getInst] setLocation [expr {int($x)}] [expr {int($y)}]
    incr moved
  }
}
utl::report "core clock tree: $moved buffers moved to their flops"

# A clock gate or test clock mux drives its tree's first buffer, which the tree
# builder puts among the gate's flops. On the third routed chip bank 6's gate
# stood away from it, so that its sg13g2_slgcp_1 drove 0.17 pF with 1.09 ns of
# slew, and the bank's flops arrived 1.2 ns later on the extracted routes than
# the balancing had estimated. Each gate and mux therefore goes to the centroid
# of its output's loads, and the wire ahead of it, which a trunk or balancing
# buffer drives, takes the distance. This follows the buffers' move above: on
# a trial the other order left bank 0's gate driving 0.16 pF (0.80 ns) to a
# first buffer that had moved after it.
# The tree builder's first buffer below a gate can land on a partition, and
# legalization later puts it in the nearest channel; the tree's cells are
# therefore legalized before the gates follow them.
detailed_placement -max_displacement {1500 1500}
set moved_gates 0
set channel_buffers 0
foreach inst $held_gates {
  if {![regexp {^sg13g2_(slgcp|mux2)_} [[$inst getMaster] getName]]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set points {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend points [lrange [$iterm getAvgXY] 1 2] }
  }
  if {![llength $points]} continue
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  lassign [$output getAvgXY] found gate_x gate_y
  # A gate may not stand in a partition channel, from which clear_channels
  # would take it to the channel's nearer end and leave it driving the wire
  # back (bank 0's gate drove 0.16 pF, 0.80 ns, on a trial). It goes to that
  # end now, and a lone first buffer of its tree goes with it, so that the
  # buffer drives the channel's wire.
  set exit_y ""
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {$x > [$area xMin] - 5000 && $x < [$area xMax] + 5000 && $y > [$area yMin] && $y < [$area yMax]} {
      set exit_y [expr {$y - [$area yMin] < [$area yMax] - $y ? [$area yMin] - 10000 : [$area yMax] + 10000}]
    }
  }
  if {$exit_y ne ""} {
    set y $exit_y
    if {[llength $points] == 1} {
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
          [$iterm getInst] setLocation [expr {int($x)}] [expr {int($y) + 3780}]
          incr channel_buffers
        }
      }
    }
  }
  utl::report [format "clock gate %s at (%.0f, %.0f), %d loads at (%.0f, %.0f)%s" [$inst getName] \
    [expr {$gate_x / 1000.0}] [expr {$gate_y / 1000.0}] [llength $points] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    [expr {$exit_y eq "" ? "" : ", out of a channel"}]]
  if {abs($gate_x - $x) + abs($gate_y - $y) > 30000} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    incr moved_gates
  }
}
utl::report "core clock tree: $moved_gates clock gates and muxes moved to their loads, $channel_buffers first buffers with them out of the channels"

# Liberty's fanout limit of 8, which the SDC repeats, binds the tree too. The
# tree builder's first buffer of a region with a wide tree drove 32 branches
# (twelve such roots in the second routed pass). Loads above eight are split
# into groups of at most eight by halving along the longer side, each group
# behind a buf_8 at its centroid; the balancing below evens out the extra level.
proc split_groups {loads} {
  if {[llength $loads] <= 8} { return [list $loads] }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] [split_groups [lrange $sorted $half end]]]
}
set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_inst [$driver getInst]
  if {![regexp {^(clkbuf_|clock_trunk_)} [$driver_inst getName]] && !([[$driver_inst getMaster] getName] eq "sg13g2_slgcp_1" || [string match *_clock_mux.u_cell [$driver_inst getName]])} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]] }
  }
  if {[llength $loads] <= 8} continue
  set pins {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    dict set pins [sta::sta_to_db_pin $pin] $pin
  }
  foreach group [split_groups $loads] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / 1000.0}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group] / 1000.0}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap load $group {dict get $pins [lindex $load 0]}] \
      -location [list $x $y] -buffer_name clock_split -net_name clock_split
    incr split_buffers
  }
  incr split_nets
}
utl::report "core clock tree: $split_nets nets over fanout 8 split with $split_buffers buffers"

# tree buffers that land on a macro may need a long way to the nearest row
clear_channels $block
detailed_placement -max_displacement {1500 1500}
foreach inst $capture_flops {
  $inst setDoNotTouch 1
}

set ::clock_tree_built 1
read_sdc $::env(PHRAE_DDM_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_db $build/4_1_tree.odb

source $::env(PHRAE_DDM_FLOW)/balance.tcl
set band_latency [expr {$::env(PHRAE_DDM_BAND_LATENCY) * 1e-9}]

# The target is the latest sink after the tree, a partition's registers or a
# top sink, held below the insertion limit with room for the late derate. A
# branch gets at most six buffers a pass, and the target stays fixed, because
# buffers in front of one partition slow the others a little and a moving
# target never settled.
set ::balance_cell sg13g2_buf_4
set ::balance_limit 6
set step 0.12e-9
set ceiling [expr {$::env(PHRAE_DDM_CLOCK_CEILING) * 1e-9}]
for {set pass 1} {$pass <= 10} {incr pass} {
  if {$pass == 1} {
    lassign [arrival_ranges [sink_arrivals $partition_pins $band_latency]] - top_max - partition_max
    set target [expr {min(max($partition_max, $top_max), $ceiling)}]
  }
  set inserted [balance_pass $pad_out $partition_pins $band_latency $target $step]
  lassign [arrival_ranges $::balance_arrivals] top_min top_max partition_min partition_max top_count
  utl::report [format "core clock pass %d: top %d sinks %.3f to %.3f ns, partition registers %.3f to %.3f ns, target %.3f ns" \
    $pass $top_count [expr {$top_min * 1e9}] [expr {$top_max * 1e9}] \
    [expr {$partition_min * 1e9}] [expr {$partition_max * 1e9}] [expr {$target * 1e9}]]
  utl::report "core clock pass $pass: $inserted buffers"
  if {!$inserted} break
  estimate_parasitics -placement
}

# leaf buffers sized for the typical corner's clock slew bar (balance.tcl)
for {set pass 1} {$pass <= 4} {incr pass} {
  set resized [size_clock_leaves $block 0.2]
  utl::report "core clock leaf slew pass $pass: $resized buffers sized up"
  if {!$resized} break
  estimate_parasitics -placement
}

clear_channels $block
detailed_placement -max_displacement {1500 1500}
estimate_parasitics -placement
set stage 4_1_tree
source $::env(PHRAE_DDM_FLOW)/report.tcl

# Repair leaves the lane capture, a fixed group, and the link outputs, timed
# against the forwarded clock, to their own reports, as at placement. Hold is
# repaired in func and again under shift's case analysis.
set lanes [get_ports {adc_data0[*] adc_data1[*]}]
set link_outputs [get_ports {host_tx_data[*]}]
set_false_path -from $lanes
set_false_path -to $link_outputs
# The clock gates moved to their loads above leave their enable nets long
# behind weak gates (a nand4_1 can drive a bank gate's enable across the
# bank), which repair_timing can't mend on slew alone. Slew and capacitance
# are repaired first, with the test pins free: under func's case analysis
# repair passes over the scan enable as a constant net, and the clock gates'
# copies had left bank 1's gates' SCE at 3.67 ns here (4.23 ns extracted on
# runs/chip_route_7.rst) against 2.51 ns.
set test_pins [get_ports {test_mode scan_en scan_in[*]}]
unset_case_analysis $test_pins
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $test_pins
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 0.1
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 0.1
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
clear_channels $block
detailed_placement -max_displacement {1500 1500}
unset_path_exceptions -from $lanes
unset_path_exceptions -to $link_outputs
check_placement -verbose
global_connect

estimate_parasitics -placement
write_db $build/4_cts.odb
set stage 4_cts
source $::env(PHRAE_DDM_FLOW)/report.tcl
