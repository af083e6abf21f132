source [file dirname [info script]]/../common/open.tcl
source [file dirname [info script]]/corner_rc.tcl
estimate_parasitics -placement

# Liberty's fanout limit of 8 binds the tree too, at the leaves and at the root
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUF_LIST)

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# The port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file dirname [info script]]/report.tcl

# The tree builder balances the gated branches against the free ones only
# coarsely, and registers that hang off inner nets of the tree come early. Each
# branch whose registers all arrive a step or more before the latest gets a
# buffer in front, at the highest point where that holds, until none is left.
proc clock_subtree {net} {
  set latest -1.0
  set macro 0
  set flops {}
  set flops_latest -1.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      set macro 1
    } elseif {[dict exists $::clock_sinks [$inst getName]]} {
      lappend flops [$inst getName]/[[$iterm getMTerm] getName]
      set flops_latest [expr {max($flops_latest, [dict get $::clock_sinks [$inst getName]])}]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_slgcp_* $master]} {
      set output [[lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getNet]
      if {$output eq "NULL"} continue
      lassign [clock_subtree $output] branch_latest branch_macro
      set ::clock_branch([$iterm getId]) [list $branch_latest $branch_macro $output]
      set latest [expr {max($latest, $branch_latest)}]
      set macro [expr {$macro || $branch_macro}]
    }
  }
  if {[llength $flops]} {
    dict set ::clock_flops [$net getId] [list $flops $flops_latest]
  }
  return [list [expr {max($latest, $flops_latest)}] $macro]
}

proc clock_location {pin} {
  set box [[[ord::get_db_block] findInst [lindex [split $pin /] 0]] getBBox]
  return [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

proc clock_balance {net target} {
  set step [expr {$::env(BAND_CLOCK_BALANCE_STEP) * 1e-9}]
  if {[dict exists $::clock_flops [$net getId]]} {
    lassign [dict get $::clock_flops [$net getId]] pins latest
    if {$target - $latest >= $step} {
      insert_buffer -buffer_cell $::env(BAND_CLOCK_BALANCE_CELL) -load_pins [lmap pin $pins {get_pins $pin}] \
        -location [clock_location [lindex $pins 0]] -buffer_name clock_balance -net_name clock_balance
      incr ::clock_inserted
    }
  }
  foreach iterm [$net getITerms] {
    if {![info exists ::clock_branch([$iterm getId])]} continue
    lassign $::clock_branch([$iterm getId]) latest macro output
    if {$latest < 0} continue
    if {!$macro && $target - $latest >= $step} {
      insert_buffer -buffer_cell $::env(BAND_CLOCK_BALANCE_CELL) \
        -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
        -location [clock_location [[$iterm getInst] getName]] -buffer_name clock_balance -net_name clock_balance
      incr ::clock_inserted
    } else {
      clock_balance $output $target
    }
  }
}

set root [[[ord::get_db_block] findBTerm core_clk] getNet]
set target ""
for {set pass 1} {$pass <= 8} {incr pass} {
  set ::clock_sinks {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    dict set ::clock_sinks [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $corners slow]
  }
  set ::clock_flops {}
  array unset ::clock_branch
  set latest [lindex [clock_subtree $root] 0]
  if {$target eq ""} { set target $latest }
  set ::clock_inserted 0
  clock_balance $root $target
  estimate_parasitics -placement
  utl::report "clock balance pass $pass: $::clock_inserted buffers"
  if {!$::clock_inserted} break
}

# The tree builder gives the two SRAMs short branches of their own, so their
# clock pins lead the registers (0.17 ns on the chip's extracted routes,
# runs/chip_route_6.rst), and the chip-wide skew counts them. Each SRAM clock
# pin gets a balancing buffer in front, a pass at a time, until it arrives
# less than a step before the registers' mean at the slow corner. No path
# needs the lead: the SRAM read data has the cycle to itself.
set step [expr {$::env(BAND_CLOCK_BALANCE_STEP) * 1e-9}]
for {set pass 1} {$pass <= 8} {incr pass} {
  set flops {}
  set srams {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      lappend srams [list $inst [[sta::sta_to_db_pin $pin] getMTerm] [dict get $corners slow]]
    } else {
      lappend flops [dict get $corners slow]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  set inserted 0
  foreach sram $srams {
    lassign $sram inst mterm arrival
    utl::report [format "SRAM clock pass %d: %s %.3f ns against the registers' mean %.3f ns" $pass \
      [$inst getName] [expr {$arrival * 1e9}] [expr {$mean * 1e9}]]
    if {$mean - $arrival < $step} continue
    set box [[$inst findITerm [$mterm getName]] getBBox]
    insert_buffer -buffer_cell $::env(BAND_CLOCK_BALANCE_CELL) \
      -load_pins [get_pins [$inst getName]/[$mterm getName]] \
      -location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yMin] / 1000.0 - 5.0}]] \
      -buffer_name clock_sram -net_name clock_sram
    incr inserted
  }
  estimate_parasitics -placement
  if {!$inserted} break
}
source [file dirname [info script]]/report.tcl

# setup with margin for the routes still to come, hold at every corner
repair_timing -setup -setup_margin $::env(BAND_CTS_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
source [file dirname [info script]]/../common/checks.tcl
source [file dirname [info script]]/report.tcl

write_db $::env(STAGE_OUTPUT)
file copy -force $::env(STAGE_SDC) [file rootname $::env(STAGE_OUTPUT)].sdc
