# Core clock balancing, shared by the clock tree stage on estimated wires and
# the repair stage on the extracted routes.
#
# Arrival of every core clock sink pin at the slow corner, midway between its
# early and late arrival: registers and map banks as they are, and each
# partition pin with its own tree's mean insertion added, since its registers
# are the sinks that count. A map bank has two clock pins, which may sit on
# different branches.
proc sink_arrivals {partition_pins band_latency} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies ddm_band] core_clk] {
    dict set arrivals [sta::sta_to_db_pin $pin] [dict get $corners slow]
  }
  foreach pin $partition_pins {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict set arrivals [sta::sta_to_db_pin $pin] [expr {[dict get $arrival core_clk slow] + $band_latency}]
  }
  return $arrivals
}

# the partitions' clock pins on the core clock pad's tree
proc partition_clock_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ddm_band"} continue
    lappend pins [get_pins [$inst getName]/core_clk]
  }
  return $pins
}

# latest arrival below each input of the tree's buffers and gates
set ::clock_cells {^sg13g2_(buf|inv|slgcp|mux2)_}
proc branch_latest {net arrivals} {
  set latest -1.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $arrivals $iterm]} {
      set branch [dict get $arrivals $iterm]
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
# for each step, at the highest point where that holds. They go beside the
# input pin, since a map bank's origin is 380 um from its clock pins. With
# ::balance_dry set, the buffers are only counted.
set ::balance_dry 0
set ::balance_remove 0
# With ::balance_span_limit above 0 (um), a branch that hangs from a net whose
# pins span more than that is balanced below its tree cell instead, so that
# the long net keeps its pins and its wires: a buffer at one load pin of a
# routed trunk net had the whole net routed again, clock_trunk_0's net 790
# um longer, and most sinks moved by about 0.19 ns (runs/chip_eco_4.rst).
set ::balance_span_limit 0
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} { return 0.0 }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
}
proc balance_branch {net target step} {
  set long [expr {$::balance_span_limit > 0 && [net_span $net] > $::balance_span_limit}]
  foreach iterm [$net getITerms] {
    if {![info exists ::branch($iterm)]} continue
    set branch [lindex $::branch($iterm) 0]
    if {$branch < 0} continue
    set inst [$iterm getInst]
    set count [expr {min(int(($target - $branch) / $step), $::balance_limit)}]
    if {$count >= 1 && $long && ![dict exists $::balance_arrivals $iterm]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        balance_branch [$output getNet] $target $step
        continue
      }
    }
    if {$count >= 1} {
      if {$::balance_dry} {
        incr ::balance_inserted $count
        continue
      }
      foreach candidate [get_pins -of_objects [get_nets [$net getName]]] {
        if {[sta::sta_to_db_inst [$candidate instance]] eq $inst
            && [get_property $candidate lib_pin_name] eq [[$iterm getMTerm] getName]} {
          set pin $candidate
        }
      }
      lassign [$iterm getAvgXY] found x y
      for {set buffer 0} {$buffer < $count} {incr buffer} {
        # The net's name differs from the buffer's: the extraction's names of
        # a net and an instance of one name left the net without parasitics
        # when the repair stage read them back.
        insert_buffer -buffer_cell $::balance_cell -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
          -buffer_name clock_balance -net_name clock_balance_net
        incr ::balance_inserted
      }
    } elseif {![dict exists $::balance_arrivals $iterm]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        balance_branch [$output getNet] $target $step
      }
    }
  }
}

# {top_min top_max partition_min partition_max} in seconds of the arrivals
proc arrival_ranges {arrivals} {
  set top {}
  set partitions {}
  dict for {iterm arrival} $arrivals {
    if {[[[$iterm getInst] getMaster] getName] eq "ddm_band"} { lappend partitions $arrival } else { lappend top $arrival }
  }
  return [list [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] \
    [tcl::mathfunc::min {*}$partitions] [tcl::mathfunc::max {*}$partitions] [llength $top]]
}

# One balancing pass from the clock pad's net: the arrivals, then buffers on
# every branch a step or more ahead of the target. Returns the buffers
# inserted (or, dry, those that would be).
proc balance_pass {pad_net partition_pins band_latency target step} {
  set ::balance_arrivals [sink_arrivals $partition_pins $band_latency]
  array unset ::branch
  branch_latest $pad_net $::balance_arrivals
  set ::balance_inserted 0
  balance_branch $pad_net $target $step
  return $::balance_inserted
}

# The tree builder sizes its buffers for the slow corner's slew limit, while
# sign-off's clock slew bar at the typical corner is 150 ps: a bank 2
# pipeline register's clock pin had 198 ps there on runs/chip_signoff_2.rst.
# A tree buffer whose loads see more than the given slew at the slow corner,
# where slews run about 1.5 times the typical ones, goes up a size.
proc size_clock_leaves {block limit} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set resized 0
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf_|clock_)} [$inst getName]]} continue
    set index [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$index < 0 || $index == [llength $sizes] - 1} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [[$output getNet] getName]]] {
      if {[get_property $pin direction] ne "input"} continue
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $limit} {
      replace_cell [$inst getName] [lindex $sizes [expr {$index + 1}]]
      incr resized
    }
  }
  return $resized
}

# Balancing buffers that the clock stage put on estimated wires, as each
# sink's path from the pad passes them: {iterm {instance ...}}. A balancing
# buffer is one the stages named clock_balance, with one input and one output.
proc balance_buffers_above {net above} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $::balance_arrivals $iterm]} {
      dict set found $iterm $above
    } elseif {[regexp $::clock_cells [[$inst getMaster] getName]]} {
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set chain $above
      if {[string match clock_balance* [$inst getName]]} { lappend chain $inst }
      set found [dict merge $found [balance_buffers_above [$output getNet] $chain]]
    }
  }
  return $found
}

# The lowest target that every sink can reach: its arrival less a step for
# each balancing buffer above it, which may be taken out. The target is the
# latest of these over all sinks, and every branch is then balanced to it
# from both sides.
proc reachable_target {pad_net} {
  set above [balance_buffers_above $pad_net {}]
  set target -1.0
  dict for {iterm arrival} $::balance_arrivals {
    set count [expr {[dict exists $above $iterm] ? [llength [dict get $above $iterm]] : 0}]
    set target [expr {max($target, $arrival - $count * $::balance_removal_step)}]
  }
  return $target
}

# Takes out the balancing buffers at the head of each branch that arrives
# more than half a step after the target, one for each step late, and joins
# their loads to the net ahead. Returns the buffers taken out (or, dry, those
# that would be).
proc unbalance_branch {net target step} {
  set removed 0
  foreach iterm [$net getITerms] {
    if {![info exists ::branch($iterm)] || ![$iterm isInputSignal]} continue
    set branch [lindex $::branch($iterm) 0]
    set inst [$iterm getInst]
    if {[dict exists $::balance_arrivals $iterm]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set late [expr {int(($branch - $target) / $step + 0.5)}]
    if {$late >= 1 && [string match clock_balance* [$inst getName]]} {
      incr removed
      if {!$::balance_dry} {
        set below [$output getNet]
        # every sink below is now a step earlier
        foreach sink [sinks_below $below] {
          dict set ::balance_arrivals $sink [expr {[dict get $::balance_arrivals $sink] - $step}]
        }
        foreach load [$below getITerms] {
          if {$load eq $output} continue
          $load disconnect
          $load connect $net
          # the load's branch is now a step earlier
          if {[info exists ::branch($load)]} {
            set ::branch($load) [list [expr {[lindex $::branch($load) 0] - $step}] $net]
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $below
        # the net now drives the loads directly: look at them again
        incr removed [unbalance_branch $net $target $step]
        return $removed
      }
      # dry, the branch below is a step less late once this one is out
      incr removed [unbalance_branch [$output getNet] [expr {$target + $step}] $step]
      continue
    }
    incr removed [unbalance_branch [$output getNet] $target $step]
  }
  return $removed
}

# the sinks below a net, through the tree's buffers and gates
proc sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[dict exists $::balance_arrivals $iterm]} {
      lappend found $iterm
      continue
    }
    set inst [$iterm getInst]
    if {![regexp $::clock_cells [[$inst getMaster] getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lappend found {*}[sinks_below [$output getNet]]
  }
  return $found
}

# Both directions at once on the arrivals of one timing: balancing buffers
# out above late branches, then buffers in ahead of early ones, counted on
# those arrivals less a step for each buffer taken out above a sink. The
# timer is not asked again in between, since it reads every net whose pins
# changed as a wire of no length. Returns {out in} (dry: as counted).
proc rebalance {pad_net partition_pins band_latency target step} {
  set ::balance_arrivals [sink_arrivals $partition_pins $band_latency]
  array unset ::branch
  set removed 0
  if {$::balance_remove} {
    branch_latest $pad_net $::balance_arrivals
    set removed [unbalance_branch $pad_net $target $step]
  }
  array unset ::branch
  branch_latest $pad_net $::balance_arrivals
  set ::balance_inserted 0
  balance_branch $pad_net $target $step
  return [list $removed $::balance_inserted]
}

proc unbalance_pass {pad_net partition_pins band_latency target step} {
  set ::balance_arrivals [sink_arrivals $partition_pins $band_latency]
  array unset ::branch
  branch_latest $pad_net $::balance_arrivals
  return [unbalance_branch $pad_net $target $step]
}
