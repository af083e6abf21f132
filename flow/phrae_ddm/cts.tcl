source $::env(PHRAE_DDM_FLOW)/read.tcl
read_db $build/3_2_scan.odb
read_sdc $::env(PHRAE_DDM_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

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

# Liberty's fanout limit of 8 binds the tree too, at the leaves and at the root
estimate_parasitics -placement
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 400 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# tree buffers that land on a macro may need a long way to the nearest row
detailed_placement -max_displacement {1500 1500}
foreach inst $capture_flops {
  $inst setDoNotTouch 1
}

set ::clock_tree_built 1
read_sdc $::env(PHRAE_DDM_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_db $build/4_1_tree.odb

# Arrival of every core clock sink at the slow corner: registers and map
# banks as they are, and each partition pin with its own tree's mean
# insertion added, since its registers are the sinks that count.
set band_latency [expr {$::env(PHRAE_DDM_BAND_LATENCY) * 1e-9}]
proc sink_arrivals {partition_pins band_latency} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies ddm_band] core_clk] {
    dict set arrivals [sta::sta_to_db_inst [$pin instance]] [dict get $corners slow]
  }
  foreach pin $partition_pins {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict set arrivals [sta::sta_to_db_inst [$pin instance]] [expr {[dict get $arrival core_clk slow] + $band_latency}]
  }
  return $arrivals
}

# latest arrival below each input of the tree's buffers and gates
set ::clock_cells {^sg13g2_(buf|inv|slgcp|mux2)_}
proc branch_latest {net arrivals} {
  set latest -1.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $arrivals $inst]} {
      set branch [dict get $arrivals $inst]
    } elseif {[regexp $::clock_cells [[$inst getMaster] getName]]} {
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set branch [branch_latest [$output getNet] $arrivals]
    } else {
      continue
    }
    set ::branch($iterm) [list $branch [$iterm getNet]]
    set latest [expr {max($latest, $branch)}]
  }
  return $latest
}

# A branch that arrives a step or more early gets buffers in front of it, one
# for each step, at the highest point where that holds.
proc balance_branch {net target step} {
  foreach iterm [$net getITerms] {
    if {![info exists ::branch($iterm)]} continue
    set branch [lindex $::branch($iterm) 0]
    if {$branch < 0} continue
    set inst [$iterm getInst]
    set count [expr {min(int(($target - $branch) / $step), $::balance_limit)}]
    if {$count >= 1} {
      foreach candidate [get_pins -of_objects [get_nets [$net getName]]] {
        if {[sta::sta_to_db_inst [$candidate instance]] eq $inst
            && [get_property $candidate lib_pin_name] eq [[$iterm getMTerm] getName]} {
          set pin $candidate
        }
      }
      lassign [$inst getLocation] x y
      for {set buffer 0} {$buffer < $count} {incr buffer} {
        insert_buffer -buffer_cell $::balance_cell -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
          -buffer_name clock_balance -net_name clock_balance
        incr ::balance_inserted
      }
    } elseif {![dict exists $::balance_arrivals $inst]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        balance_branch [$output getNet] $target $step
      }
    }
  }
}

# The target is the partitions' latest registers after the stock tree, held
# below the insertion limit with room for the late derate. Sinks beyond it
# stay as they are. A branch gets at most six buffers a pass, because a chain
# in front of a map bank's clock pin is slower than its count of steps, and
# the target stays fixed, because buffers in front of one partition slow the
# others a little and a moving target never settled.
set ::balance_cell sg13g2_buf_4
set ::balance_limit 6
set step 0.12e-9
set ceiling [expr {$::env(PHRAE_DDM_CLOCK_CEILING) * 1e-9}]
for {set pass 1} {$pass <= 10} {incr pass} {
  set ::balance_arrivals [sink_arrivals $partition_pins $band_latency]
  set top {}
  set partitions {}
  dict for {inst arrival} $::balance_arrivals {
    if {[[$inst getMaster] getName] eq "ddm_band"} { lappend partitions $arrival } else { lappend top $arrival }
  }
  set top [lsort -real $top]
  if {$pass == 1} {
    set target [expr {min([tcl::mathfunc::max {*}$partitions], $ceiling)}]
  }
  utl::report [format "core clock pass %d: top %d sinks %.3f to %.3f ns, partition registers %.3f to %.3f ns, target %.3f ns" \
    $pass [llength $top] [expr {[lindex $top 0] * 1e9}] [expr {[lindex $top end] * 1e9}] \
    [expr {[tcl::mathfunc::min {*}$partitions] * 1e9}] [expr {[tcl::mathfunc::max {*}$partitions] * 1e9}] [expr {$target * 1e9}]]
  array unset ::branch
  branch_latest $pad_out $::balance_arrivals
  set ::balance_inserted 0
  balance_branch $pad_out $target $step
  utl::report "core clock pass $pass: $::balance_inserted buffers"
  if {!$::balance_inserted} break
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
set stage 4_1_tree
source $::env(PHRAE_DDM_FLOW)/report.tcl

# Repair leaves the lane capture, a fixed group, and the link outputs, timed
# against the forwarded clock, to their own reports, as at placement.
set lanes [get_ports {adc_data0[*] adc_data1[*]}]
set link_outputs [get_ports {host_tx_data[*]}]
set_false_path -from $lanes
set_false_path -to $link_outputs
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 0.1
detailed_placement
unset_path_exceptions -from $lanes
unset_path_exceptions -to $link_outputs
check_placement -verbose
global_connect

estimate_parasitics -placement
write_db $build/4_cts.odb
set stage 4_cts
source $::env(PHRAE_DDM_FLOW)/report.tcl
