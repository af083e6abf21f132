# One pass of the repair stage on the routed chip, in a session of its own
# (eco.tcl runs the passes): it reads the pass's database, extracts it,
# measures, and either ends the stage or repairs, routes the changed nets
# and writes the next pass's database. What one pass hands to the next, the
# clock target, the count of clock passes and the last timing pass's
# figures, is in a state file.
source $::env(PHRAE_DDM_FLOW)/read.tcl
set pass $::env(PHRAE_DDM_ECO_PASS)
set state_file $build/5_3_eco_state_$pass.tcl
if {$pass > 1} {
  source $build/5_3_eco_state_[expr {$pass - 1}].tcl
} else {
  set clock_passes 0
  set previous ""
  set best ""
}
set spef_stem $build/5_3_eco_pass$pass
read_db $spef_stem.odb
set ::clock_tree_built 1
read_sdc $::env(PHRAE_DDM_SDC)
source $::env(PHRAE_DDM_FLOW)/wire_rc.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(PHRAE_DDM_FLOW)/channels.tcl

# The routed chip extracts well above the global routes' estimate: on the
# fourth routed pass setup went from +0.005 ns after global routing to
# -1.085 ns, on long nets that a weak gate drives. The last misses are
# therefore repaired on the extracted routes of the detailed routing, in
# passes: each repairs hold, setup by sizing, and antennas, routes again only
# the nets that it changed, and extracts again. The stage stops when nothing
# is left, when a pass gains nothing, or after the pass limit.
#
# The extraction runs in a session of its own on the pass's database. In the
# session that routes, it would rewrite the detailed wires as trees, which the
# router then reads back wrong: on the fourth pass it stopped on DRT-1010 (a
# segment that steps in both directions) on nets at the SRAM, partition and
# pad pins that the repair had not touched, while the same database read
# without extraction started with no violation.
set ::env(CORNERS) {slow fast}
set passes $::env(PHRAE_DDM_ECO_PASSES)

# Core clock balancing on the extracted routes (balance.tcl). On the fifth
# routed chip the tree that the clock stage had balanced to 3.66 to 3.82 ns on
# estimated wires arrived from 3.08 to 4.20 ns nominal on the extraction, the
# partitions early and branch by branch in the top both ways
# (runs/chip_route_7.rst). Each pass therefore balances again on the
# arrivals of its own extraction before it repairs timing, since the new
# clock buffers move both. The target, fixed at the first pass, is the
# latest sink, and branches earlier than it gain buffers. Taking out the
# clock stage's balancing buffers above late branches, to lower the target,
# was tried and is left off (::balance_remove): the buffers had stood apart
# from their loads, and taking out four took the filter bank's tree 1.1 ns
# earlier rather than 0.5 ns (runs/chip_eco_3.rst).
source $::env(PHRAE_DDM_FLOW)/balance.tcl
set pad_net [[[$block findInst u_pad_south_core_clk] findITerm p2c] getNet]
set partition_pins [partition_clock_pins $block]
set band_latency [expr {$::env(PHRAE_DDM_BAND_LATENCY) * 1e-9}]
set ceiling [expr {$::env(PHRAE_DDM_CLOCK_CEILING) * 1e-9}]
set ::balance_cell sg13g2_buf_4
set ::balance_limit 16
set ::balance_span_limit 400
set balance_step 0.125e-9
set ::balance_removal_step $balance_step
# The clock counts as settled with at most ten balancing buffers short, and
# has at most three passes of its own, ahead of the timing passes: after two
# on the sixth pass the chip-wide skew was 0.815 ns with 152 buffers short.
set clock_settled 10
set clock_pass_limit 3
set lanes [get_ports {adc_data0[*] adc_data1[*]}]
# the kit's antenna diode, which the stage's fanout count leaves out
set ::diode_cell sg13g2_antennanp
set test_pins [get_ports {test_mode scan_en scan_in[*]}]
set link_outputs [get_ports {host_tx_data[*]}]

source $::env(PHRAE_DDM_FLOW)/net_edits.tcl

# A repair that OpenROAD refuses with EST-0104 (inconsistent parasitics
# state) is run once more after the estimator has taken every net from
# placement and the pass's extraction has been read again over them. The
# estimator raises it when the database was edited outside a repair while
# it held a source of parasitics: a trial with balancing kept off long nets
# stopped on it at the first repair of its fifth pass, and one that
# estimated from placement before reading each extraction stopped on it in
# the clock edits of its first (runs/chip_eco_4.rst). Nets that the pass
# changed are not in the extraction and keep their placement estimate.
# This retry has not yet met the error in a run.
proc guarded_repair {args} {
  if {![catch {{*}$args} message]} return
  if {![string match *EST-0104* $message]} {
    error $message
  }
  utl::warn FLW 54 "[lindex $args 0] refused with EST-0104; the extraction is read again over a placement estimate"
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner ${::spef_stem}_$corner.spef
  }
  {*}$args
}

# Shift on top of func's constraints: the test pins' case analysis as the
# shift constraints set it, and the scan inputs free, with the tester's
# strobe at the core clock's edge as there. func holds the scan inputs at 0,
# so with that alone the paths from them were never timed: the sixth routed
# chip's repair stage read shift hold at +0.076 ns, and sign-off found
# -0.142 ns from scan_in[0] into partition 0 (runs/chip_route_8.rst).
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay -clock core_clk 0.0 $scan_inputs
proc enter_shift {} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
  unset_case_analysis $::scan_inputs
}
proc leave_shift {} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 $::scan_inputs
}

# worst slack of the core and link clocks in func, and of hold in shift
proc misses {} {
  global lanes
  set setup 1e9
  set hold 1e9
  foreach clock {core_clk host_rx_clk host_tx_clk} {
    foreach corner {slow fast} {
      set setup [expr {min($setup, [lindex [slack_of max $corner -to [get_clocks $clock]] 0])}]
      set hold [expr {min($hold, [lindex [slack_of min $corner -to [get_clocks $clock]] 0])}]
    }
  }
  enter_shift
  set shift_hold 1e9
  foreach corner {slow fast} {
    set shift_hold [expr {min($shift_hold, [lindex [slack_of min $corner -to [get_clocks core_clk]] 0])}]
  }
  leave_shift
  return [list $setup $hold $shift_hold [check_antennas]]
}

# slew, capacitance and fanout misses at the slow corner, the lane capture's
# fixed group and the pads' own pins aside, as sign-off judges pads by their
# board load. Fanout leaves out antenna diodes, as sign-off does: the timer
# counts them, and on the fourth whole run pass 6 read two fanout misses
# with them, on nets that meet the limit without (runs/signoff_run_4.rst).
proc diode_loads {pin_name} {
  set count 0
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $load] ref_name] eq $::diode_cell} { incr count }
  }
  return $count
}

proc electrical_misses {} {
  set count 0
  foreach kind {max_slew max_capacitance max_fanout} {
    sta::redirect_string_begin
    report_check_types -$kind -violators -corner slow
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {![string match *VIOLATED* $line]} continue
      if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)} $line -> pin limit value]} {
        error "electrical_misses: cannot read the line '$line'"
      }
      if {[string match u_pad_* $pin] || [string match *u_capture* $pin]} continue
      if {$kind eq "max_fanout" && $value - [diode_loads $pin] <= $limit} continue
      incr count
    }
  }
  return $count
}

# endpoints with setup at slow, or hold at either corner in func or in
# shift, under the margin, the lane capture aside
proc endpoints_under {margin} {
  set names {}
  foreach {side corners} {max slow min {fast slow}} {
    foreach corner $corners {
      foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $margin] {
        dict set names [get_full_name [$end pin]] 1
      }
    }
  }
  enter_shift
  foreach corner {fast slow} {
    foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $margin] {
      dict set names [get_full_name [$end pin]] 1
    }
  }
  leave_shift
  set count 0
  foreach name [dict keys $names] {
    if {![string match *u_capture* $name]} { incr count }
  }
  return $count
}

# Hold misses that the repairs leave. On the second whole run
# (runs/signoff_run_2.rst) the hold repair of passes 5 and 6 reported every
# endpoint met, with nothing inserted at one scan data input,
# u_front.u_filter_bank.u_branch.branch_imag[10]$_DFF_P_/SCD, and the next
# extraction read it at -0.015 and then -0.007 ns; shift hold at
# u_band0/scan_in[0] stayed at -0.120 ns the same way. A trial on that run's
# last pass database showed the cause: when the repair weighs a buffer on a
# net, the estimator takes the net from placement, here 0.146 pF against
# the extraction's 0.07 pF, and the driver's added delay (0.21 to 0.32 ns)
# covers the miss in the repair's view. The pins under the margin on the
# extraction, with setup slack at the slow corner above 1.5 ns, are
# therefore listed before the repairs, and each gets a delay cell after
# them (place_hold_delays): one a pass, the next pass's extraction judging.
# A search's path ends are freed by the next search, so each search's
# endpoints are taken as names before any other timing query.
proc hold_pins_under {margin} {
  set names {}
  foreach corner {fast slow} {
    foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $margin] {
      set name [get_full_name [$end pin]]
      if {![string match *u_capture* $name] && $name ni $names} { lappend names $name }
    }
  }
  set pins {}
  foreach name $names {
    set setup 1e9
    foreach worst [find_timing_paths -path_delay max -corner slow -to [get_pins $name] -group_path_count 1 -endpoint_path_count 1] {
      set setup [sta::time_sta_ui [$worst slack]]
    }
    if {$setup < 1.5} {
      utl::warn FLW 74 "hold miss at $name left: setup slack $setup ns"
      continue
    }
    lappend pins $name
  }
  return $pins
}

proc place_hold_delays {names} {
  set placed 0
  foreach name $names {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      utl::warn FLW 75 "hold miss at $name left: not a cell pin"
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name hold_delay -net_name hold_delay_net
    incr placed
  }
  return $placed
}

# a cell one size up in its family, or ""
proc larger_master {master} {
  if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> stem strength]} { return "" }
  foreach next {2 4 8 16} {
    if {$next > $strength && [[ord::get_db] findMaster ${stem}_$next] ne "NULL"} {
      return ${stem}_$next
    }
  }
  return ""
}

# Slew and capacitance misses that repair_design leaves: on the first and
# second whole runs it never changed the net of
# u_bank2.u_sram.u_macro/B_DIN[20] (0.616 and 0.617 ns against the SRAM's
# 0.595 ns at slow), a buffer 300 um from the pin, with 20% margin asked,
# and a trial on the second run's last pass database repeated it. The
# driver of each pin over its limit on the extraction goes up a size.
proc size_electrical_drivers {} {
  set drivers {}
  foreach kind {max_slew max_capacitance} {
    sta::redirect_string_begin
    report_check_types -$kind -violators -corner slow
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {![string match *VIOLATED* $line]} continue
      regexp {^\s*(\S+)} $line -> name
      if {[string match u_pad_* $name] || [string match *u_capture* $name]} continue
      set net [get_nets -of_objects [get_pins $name]]
      foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [$driver instance]]
        if {$inst ne "NULL" && $inst ni $drivers} { lappend drivers $inst }
      }
    }
  }
  set sized 0
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    set larger [larger_master $master]
    if {$larger eq ""} {
      utl::warn FLW 76 "[$inst getName] ($master) has no larger size"
      continue
    }
    replace_cell [$inst getName] $larger
    incr sized
  }
  return $sized
}

# Setup misses that the sizing repair leaves. On the second whole run pass
# 6's repair read u_reg_block.reg_rdata[16] at +0.143 ns after four cells
# sized and seven pins swapped, and the next extraction read it at
# -0.058 ns, the same as before: the repair times each net that it
# touches on the placement estimate. On each endpoint under the margin on
# the extraction, the two data path stages with the largest delay that can
# go up a size are sized up, before the repairs.
proc size_setup_paths {margin} {
  set names {}
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 100 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $margin] {
    set name [get_full_name [$end pin]]
    if {![string match *u_capture* $name]} { lappend names $name }
  }
  set targets {}
  foreach name $names {
    sta::redirect_string_begin
    report_checks -path_delay max -corner slow -to [get_pins $name] -fields {cap slew} -digits 4
    set text [sta::redirect_string_end]
    set data 0
    set stages {}
    foreach line [split $text \n] {
      if {[string match "*data arrival time*" $line]} break
      if {!$data} {
        if {[regexp {/CLK \(} $line]} { set data 1 }
        continue
      }
      if {![regexp {^\s*[\d.]+\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+[v^]\s+(\S+)/\S+\s+\((\S+)\)} \
              $line -> delay inst master]} continue
      if {[regexp {^(clkbuf_|clock_)} $inst]} continue
      set larger [larger_master $master]
      if {$larger ne ""} { lappend stages [list $delay $inst $larger] }
    }
    foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 1] {
      lassign $stage delay inst larger
      if {![dict exists $targets $inst]} { dict set targets $inst $larger }
    }
  }
  dict for {inst larger} $targets {
    replace_cell $inst $larger
  }
  return [dict size $targets]
}

# Signal nets whose coupling to one clock net grew by 30 fF or more since
# the pass before, from the two passes' extractions at the slow corner
# (clock_coupling.py), are listed in the log. The passes balance the clock
# on its extraction, and a net that a later pass routes anew can run beside
# a clock wire: on the fourth whole run timing pass 4 routed a hold
# buffer's 1.7 mm net (net27349) beside the 6-pin leaf net to bank 1's
# clock gate, whose coupling to it then read 137.6 fF, where before the net
# had coupled at most 15 fF to any one net, with its ground capacitance
# unchanged; bank 1's gated tree arrived 0.19 ns later and the chip-wide
# skew read 0.883 ns at sign-off (runs/signoff_run_4.rst). This is listed,
# not repaired: such a net routed again under a rule of three times the
# spacing stopped the router on its flop pin (DRT-1231, no access point) in
# two stage trials (runs/chip_eco_8.rst).
set ::aggressor_growth 30
proc clock_aggressors {pass} {
  if {$pass == 1} { return {} }
  set list_file $::build/5_3_eco_clock_nets_$pass.txt
  set file [open $list_file w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} { puts $file [$net getName] }
  }
  close $file
  set before $::build/5_3_eco_pass[expr {$pass - 1}]_slow.spef
  if {[catch {exec python3 $::env(PHRAE_DDM_FLOW)/clock_coupling.py --before $before \
                ${::spef_stem}_slow.spef $list_file $::aggressor_growth} text]} {
    utl::error FLW 58 "clock coupling: $text"
  }
  set found {}
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]]
        || ![string is double -strict [lindex $line 3]]} {
      utl::error FLW 59 "clock coupling: cannot read the line '$line'"
    }
    lassign $line net clock coupling growth
    utl::report "clock coupling: $net to $clock $coupling fF, $growth fF more than the pass before"
    lappend found $line
  }
  return $found
}

set_routing_layers -signal Metal2-TopMetal2 -clock Metal4-Metal5
foreach {layer adjustment} {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.2 TopMetal2 0.2} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the stage's end on this pass's database: the antenna report, and nets
# renamed where an instance has the same name
proc finish {} {
  set block [ord::get_db_block]
  check_antennas -report_file $::build/reports/5_3_eco_antennas.rpt
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
    }
  }
  write_db $::build/5_3_eco.odb
  set file [open $::state_file w]
  puts $file "set done 1"
  close $file
  exit 0
}

# The stage ends on the best database that it has read, not on the last: on
# the sixth whole run pass 6 read setup +0.025 ns with every other figure
# met, sized two cells and routed 13 nets, and pass 7 read -0.329 ns on a
# fanout buffer that repair_design had put in; the stage, at its limit,
# ended on pass 7 (runs/signoff_run_6.rst). best is {pass worst} of the
# pass with the highest worst slack of setup, hold and shift hold among
# those with no antenna and no electrical miss. Where it is not this pass,
# the stage ends, and eco.tcl ends it again on that pass's database in a
# session of its own (PHRAE_DDM_ECO_FINISH).
proc stop_stage {} {
  if {$::best ne "" && [lindex $::best 0] != $::pass
      && ($::antennas > 0 || $::electrical > 0 || [lindex $::best 1] > $::worst)} {
    utl::warn FLW 85 [format "repair pass %d read a worst slack of %.3f ns against this pass's %.3f ns; the stage ends on its database" \
      [lindex $::best 0] [lindex $::best 1] $::worst]
    set file [open $::state_file w]
    puts $file "set done 1"
    puts $file [list set chosen [lindex $::best 0]]
    close $file
    exit 0
  }
  finish
}
if {[info exists ::env(PHRAE_DDM_ECO_FINISH)]} {
  set state_file $build/5_3_eco_state_end.tcl
  utl::report "repair stage: ends on pass $pass's database"
  finish
}

set_thread_count $::env(PHRAE_DDM_ROUTE_THREADS)
exec env EXTRACT_ODB=$spef_stem.odb EXTRACT_SPEF_STEM=$spef_stem \
  openroad -exit -no_init -no_splash -threads $::env(PHRAE_DDM_ROUTE_THREADS) \
  $::env(PHRAE_DDM_FLOW)/extract.tcl > $build/logs/5_3_eco_extract_$pass.log 2>@1
foreach corner $::env(CORNERS) {
  read_spef -corner $corner ${spef_stem}_$corner.spef
}
set parasitics extracted
set stage 5_3_eco_pass$pass
source $::env(PHRAE_DDM_FLOW)/report.tcl
set found [misses]
lassign $found setup hold shift_hold antennas
if {$pass == 1} {
  lassign [arrival_ranges [sink_arrivals $partition_pins $band_latency]] - top_max - partition_max
  set target [expr {min(max($top_max, $partition_max), $ceiling)}]
}
set ::balance_dry 1
set clock_short [tcl::mathop::+ {*}[rebalance $pad_net $partition_pins $band_latency $target $balance_step]]
set ::balance_dry 0
lassign [arrival_ranges $::balance_arrivals] top_min top_max partition_min partition_max
set electrical [electrical_misses]
lappend found $clock_short $electrical
set aggressors [clock_aggressors $pass]
utl::report [format "repair pass %d: setup %.3f ns, hold %.3f ns, shift hold %.3f ns, %d antenna nets" \
  $pass $setup $hold $shift_hold $antennas]
utl::report [format "repair pass %d: core clock top %.3f to %.3f ns, partition registers %.3f to %.3f ns, target %.3f ns, %d balancing buffers short" \
  $pass [expr {$top_min * 1e9}] [expr {$top_max * 1e9}] [expr {$partition_min * 1e9}] [expr {$partition_max * 1e9}] \
  [expr {$target * 1e9}] $clock_short]
utl::report "repair pass $pass: $electrical slew, capacitance and fanout misses at the slow corner"
utl::report "repair pass $pass: [llength $aggressors] signal nets whose coupling to a clock net grew by $::aggressor_growth fF or more"
set worst [expr {min($setup, $hold, $shift_hold)}]
if {$antennas == 0 && $electrical == 0 && ($best eq "" || $worst > [lindex $best 1])} {
  set best [list $pass $worst]
}
set met [expr {$setup >= 0 && $hold >= 0 && $shift_hold >= 0 && $antennas == 0}]
if {$met && $clock_short <= $clock_settled && $electrical == 0} finish
# The pass after the limit, once, where timing and antennas are met and
# slew, capacitance or fanout is not, only sizes the drivers at slew and
# capacitance misses: on the fourth whole run repair_design put in a fanout
# buffer in pass 6, the last, and pass 7 read it at 335.3 fF against its
# 300 fF with nothing left to size it (runs/signoff_run_4.rst). The pass
# after that ends the stage.
set closing 0
if {$pass > $passes} {
  if {$pass == $passes + 1 && $met && $electrical > 0} {
    set closing 1
    utl::report "repair pass $pass: past the limit of $passes passes, a closing pass of sizing at slew and capacitance misses only"
  } else {
    utl::warn FLW 43 "repair stopped at its limit of $passes passes"
    stop_stage
  }
}
# A pass that moves the clock repairs no timing: the timer reads the nets
# that the balancing changed as wires of no length, and on a trial that
# repaired hold in the same pass the hold buffers went onto bank 3's SRAM
# inputs, whose setup then missed by 1.06 ns on the next extraction.
set clock_pass [expr {!$closing && $clock_short > $clock_settled && $clock_passes < $clock_pass_limit}]
if {$clock_pass} {
  incr clock_passes
}
# a timing pass is judged against the timing pass before it
if {!$clock_pass && !$closing && $previous ne ""} {
  lassign $previous last_setup last_hold last_shift_hold last_antennas last_clock_short last_electrical
  if {min($setup, 0) <= min($last_setup, 0) && min($hold, 0) <= min($last_hold, 0)
      && min($shift_hold, 0) <= min($last_shift_hold, 0) && $antennas >= $last_antennas
      && $clock_short >= $last_clock_short && $electrical >= $last_electrical} {
    utl::warn FLW 44 "repair stopped: pass [expr {$pass - 1}] gained nothing"
    stop_stage
  }
}
if {$clock_pass} {
  set previous ""
} else {
  set previous $found
}

set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}
remove_fillers
set locked {}
set before_masters {}
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
    dict set before_masters [$inst getName] [[$inst getMaster] getName]
  }
}

# The clock first: leaf buffers whose loads see more than 0.2 ns at the
# slow corner go up a size (sign-off's bar is 150 ps at typical), and then
# every branch a step or more ahead of the target gets its buffers.
# A buffer at the loads of each long clock wire, for the clock pins that
# the typical corner's bar fails, was tried and is left out: bank 7's
# gates, each at the end of a wire of 770 and 1,270 um, came 0.31 and
# 0.40 ns later on the next extraction, bank 7 was already the latest
# branch, and the chip-wide spread grew (runs/chip_eco_4.rst).
# The balancing is counted once on this pass's extraction (rebalance in
# balance.tcl): a net whose pins change loses its extracted parasitics and
# reads as a wire of no length, so balancing again on the new arrivals in
# the same pass overshot. On a trial that did, seven rounds added 986
# buffers, and the next extraction put the partitions up to 0.24 ns after
# the target and some top sinks 0.6 ns before it. Each pass's extraction
# shows what is left for the next.
if {$clock_pass} {
  set resized [size_clock_leaves $block 0.2]
  lassign [rebalance $pad_net $partition_pins $band_latency $target $balance_step] removed inserted
  lassign [arrival_ranges [sink_arrivals $partition_pins $band_latency]] top_min top_max partition_min partition_max
  utl::report [format "repair pass %d, clock: %d clock leaf buffers sized up, %d balancing buffers out and %d in; top %.3f to %.3f ns, partition registers %.3f to %.3f ns as the pass reads them" \
    $pass $resized $removed $inserted [expr {$top_min * 1e9}] [expr {$top_max * 1e9}] \
    [expr {$partition_min * 1e9}] [expr {$partition_max * 1e9}]]
} else {
  utl::report "repair pass $pass, timing"
}

# The repairs see every net that they make or change with a wire from
# placement, and every other net as extracted. Without the estimate, a new
# net reads as a wire of no length (EST-0027): on a trial at 68a8edc a hold
# buffer (sg13g2_dlygate4sd3_1) went in at the driver of a 1,500 um net in
# bank 3 and a fanout buffer (sg13g2_buf_1) at a 0.28 pF load in the
# register block, and the next extraction put 2.3 and 1.1 ns on them; setup
# read -0.357 ns to the repair and -1.025 ns on the next extraction
# (runs/chip_eco_4.rst). The estimate comes after the clock edits, since
# with it in force an edit outside the repairs makes the next one refuse to
# start (EST-0104), and the extraction is read again over it.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner ${spef_stem}_$corner.spef
}

# The last misses, judged on the extraction before the repairs run (procs
# above): the two slowest stages of a setup miss up a size and the driver
# of a slew or capacitance miss up a size now, and a delay cell at the pin
# of each hold miss after the repairs. The next pass's extraction judges
# them; nothing is read again in the pass, since a read after the repairs'
# edits would hold only for the nets that they left as they were. Setup
# and hold are fixed so only once at most 20 endpoints are left, where it
# is the last step; before that the repairs do the bulk.
set hold_pins {}
if {!$clock_pass} {
  set_false_path -from $lanes
  set_false_path -to $link_outputs
  set left [endpoints_under 0.05]
  set setup_sized 0
  if {$left <= 20 && !$closing} {
    set setup_sized [size_setup_paths 0.05]
    set hold_pins [hold_pins_under 0.05]
    enter_shift
    foreach name [hold_pins_under 0.05] {
      if {$name ni $hold_pins} { lappend hold_pins $name }
    }
    leave_shift
  }
  set sized [size_electrical_drivers]
  utl::report "repair pass $pass: $left endpoints under 0.05 ns on the extraction; $setup_sized cells sized up on setup paths, $sized drivers sized up at slew and capacitance misses, [llength $hold_pins] hold misses to take a delay cell"
  unset_path_exceptions -from $lanes
  unset_path_exceptions -to $link_outputs
}

# Slew, capacitance and fanout on the extracted routes: the clock gates'
# copies lengthen the scan enable's nets, whose repeaters the placement's
# repair had sized for one gate (u_bank1's gates' SCE at 4.23 ns against
# 2.51 ns on runs/chip_route_7.rst). One trial on that database repaired
# all with 27 buffers and 6 resized cells. The margin is 20%: a margin of
# 10% aims 10% below each limit, and on the first whole run a map bank's
# data pin ended 15% above that aim after the later passes' routing,
# 0.616 ns against the SRAM's 0.595 ns (runs/signoff_run_1.rst).
# repair_design counts antenna diodes as fanout, and so buffers nets that
# meet the fanout limit without them: on the fourth whole run pass 6 read
# no slew or capacitance miss, and repair_design buffered one such net with
# an sg13g2_buf_1 (fanout28089), whose 1 mm of wire to its loads and four
# diodes then read 335 fF against 300 fF at sign-off
# (runs/signoff_run_4.rst). That is not kept from happening: a
# design-level set_max_fanout of 1000 did not lift the limit (the check
# still read 8, which the kit's Liberty sets as default_max_fanout), and
# two stage trials, one without repair_design in such a pass and one with
# those nets held by set_dont_touch through it, stopped OpenROAD on a
# segmentation fault in the setup repair after it (runs/chip_eco_7.rst).
# The closing pass after the limit sizes such a buffer up instead.
#
# A size-one buffer that repair_design puts in goes to sg13g2_buf_4 at once.
# The repair weighs it on a wire estimated from placement, and the routed
# wire can be far longer: on the sixth whole run pass 6 read every endpoint
# met, repair_design put fanout28431 (sg13g2_buf_1) on a net of the register
# block, and pass 7's extraction read 192 fF on it, 1.08 ns and a setup
# miss of -0.329 ns (runs/signoff_run_6.rst).
if {!$closing} {
  unset_case_analysis $test_pins
  guarded_repair repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 $test_pins
  set fanout_sized 0
  foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_1"} continue
    replace_cell [$inst getName] sg13g2_buf_4
    incr fanout_sized
  }
  utl::report "repair pass $pass: $fanout_sized size-one buffers of repair_design to sg13g2_buf_4"
}

# Setup is repaired by sizing alone: buffering a routed net stopped on nets
# whose rebuilt routes missed a pin (RSZ-0074). Hold buffers go in first.
# Each repair runs only where this pass's extraction reads a miss of its
# kind. On the third whole run pass 6 read setup +0.138 ns, hold +0.089 ns
# and shift hold +0.085 ns; the repairs, which aim at their margins on the
# placement estimate, still put in five hold buffers and sized two cells.
# One delay cell went onto u_bank3.stored_read_data[0], 0.669 ns on the path
# to u_bank3.read_data[21], and the last pass's extraction and sign-off read
# setup -0.011 ns there (runs/signoff_run_3.rst, runs/chip_eco_6.rst).
if {!$clock_pass && !$closing} {
  set_false_path -from $lanes
  set_false_path -to $link_outputs
  if {$hold < 0} {
    guarded_repair repair_timing -hold -hold_margin $::env(PHRAE_DDM_ECO_HOLD_MARGIN) -verbose
  }
  if {$setup < 0} {
    guarded_repair repair_timing -setup -setup_margin $::env(PHRAE_DDM_ECO_SETUP_MARGIN) -sequence "sizeup,swap" -verbose
  }

  # In shift the test clock muxes put every register on the core clock, and the
  # synchronizers' hold, which func leaves to its exceptions between clocks, is
  # timed. The shift constraints' case analysis on top of func's leaves those
  # paths on one clock, so hold is repaired once more with it; setup is then
  # judged at the core clock's func period, which only makes the repair warier.
  if {$shift_hold < 0} {
    enter_shift
    guarded_repair repair_timing -hold -hold_margin $::env(PHRAE_DDM_ECO_HOLD_MARGIN) -verbose
    leave_shift
  }

  unset_path_exceptions -from $lanes
  unset_path_exceptions -to $link_outputs
  utl::report "repair pass $pass: [place_hold_delays $hold_pins] delay cells at hold misses"
}

# Cells already placed are LOCKED through legalization, so that only the
# repair's new and resized cells move and the rest keep the places that the
# extraction was made on.
# Cells other than repeaters in a channel, from any stage, move out too.
set offenders [channel_offenders $block]
foreach inst $locked {
  set name [$inst getName]
  if {[dict exists $before_masters $name] && [dict get $before_masters $name] eq [[$inst getMaster] getName]
      && $inst ni $offenders} {
    $inst setPlacementStatus LOCKED
  }
}
clear_channels $block
harden_channels $block
detailed_placement -max_displacement {1500 1500}
soften_channels $block
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Every cell must have access to its pins before the pass's routing, which
# would stop the stage in the same way. The access is checked in a session
# of its own (access.tcl), and a cell without it moves 20 um along its
# row, the others held, up to three times.
for {set attempt 1} {1} {incr attempt} {
  set access_log $build/logs/5_3_eco_access_${pass}_$attempt.log
  write_db $build/5_3_eco_access.odb
  catch {exec env ACCESS_ODB=$build/5_3_eco_access.odb \
    openroad -exit -no_init -no_splash -threads $::env(PHRAE_DDM_ROUTE_THREADS) \
    $::env(PHRAE_DDM_FLOW)/access.tcl > $access_log 2>@1}
  set access_file [open $access_log]
  set access_text [read $access_file]
  close $access_file
  set blocked {}
  foreach {- name} [regexp -all -inline {No access point for (\S+)/\S+} $access_text] {
    set inst [$block findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL"} {
      utl::error FLW 47 "pin access: no cell $name in the database"
    }
    if {$inst ni $blocked} { lappend blocked $inst }
  }
  if {![llength $blocked]} {
    if {![regexp -line {^pin access: complete$} $access_text]} {
      utl::error FLW 48 "pin access check ended without a verdict, log $access_log"
    }
    break
  }
  if {$attempt > 3} {
    utl::error FLW 49 "pin access: [llength $blocked] cells still without access after three moves"
  }
  utl::report "repair pass $pass: [llength $blocked] cells without pin access moved: [lmap inst $blocked {$inst getName}]"
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $blocked} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach inst $blocked {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + ($attempt % 2 ? 20000 : -40000)}] $y
  }
  harden_channels $block
  detailed_placement -max_displacement {1500 1500}
  soften_channels $block
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
file delete $build/5_3_eco_access.odb

# Only the nets that the pass changed lose their detailed wires, and the
# whole chip is routed globally again. The incremental global routing
# (global_route -start_incremental and -end_incremental around the edits)
# left nets that the pass had made without guides: 86 balancing nets in the
# sixth routed chip's second pass, and 560 of 1,524 changed nets in its
# third, which then needed a whole new global routing and a second detailed
# routing each (runs/chip_route_8.rst). The cause was not found.
set changed [destroy_changed_wires $before]
utl::report "repair pass $pass: $changed nets changed"
# No congestion report file: the global router keeps only a pointer to
# the name and passes it on again at later reroutes in the session (the
# antenna repair's), after the Tcl string may have gone. That is the
# likely source of the files named after net pin lists and stray bytes
# that appeared in the working folder during this stage; the second whole
# run, the first without the report, left none (runs/signoff_run_2.rst).
global_route -allow_congestion

# Diodes on the global routes of the changed nets and on the detailed
# routes of the others, after the legalization: repair_antennas takes the
# pin access of every cell, and on two trials it stopped the stage from a
# worker thread (DRT-0073) on repair_design's new buffers, which stood
# where the repair had put them, off the rows. A diode that its legalizer
# can't place (DPL-0036) ends the round, not the stage. Its reroute of the
# diodes' nets allows congestion as the global routing does: without it
# the guides were marked congested after an overflow in a fourth pass,
# and the detailed router refused them (DRT-0352, runs/chip_eco_4.rst).
if {[catch {repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion} message]} {
  utl::warn FLW 45 "antenna repair in pass $pass stopped: $message"
}
check_placement -verbose
destroy_changed_wires $before

set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
filler_placement $fill_cells
global_connect
check_placement -verbose
set route_args [list -droute_end_iter 64 -output_drc $build/reports/5_3_eco_drc_$pass.rpt -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  # Should the router still stop on a wire that it has read back, every
  # signal net is routed again from its global route.
  utl::warn FLW 46 "detailed routing of the changed nets stopped: $message; every signal net is routed again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}

# The new detailed routes break the antenna rule on nets of their own: the
# sixth routed chip's passes found 11, 7, 17 and 1 such nets after routing,
# the last of them left at the pass limit. Up to two rounds put diodes on
# them and route those nets again.
for {set round 1} {$round <= 2} {incr round} {
  set violations [check_antennas]
  if {!$violations} break
  utl::report "repair pass $pass: $violations antenna nets after routing, diode round $round"
  set before_diodes {}
  foreach net [$block getNets] {
    dict set before_diodes [$net getName] [net_pins $net]
  }
  remove_fillers
  if {[catch {repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion} message]} {
    utl::warn FLW 45 "antenna repair in pass $pass, round $round, stopped: $message"
  }
  check_placement -verbose
  destroy_changed_wires $before_diodes
  global_route -allow_congestion
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route {*}$route_args
}

# A net that the router leaves without wires, with no violation reported,
# gets a global route from a whole new global routing and one more
# routing, as a signal net at the second try; the stage stops if any is
# still left. The sixth pass's third run of the stage stopped here on the
# 86 balancing nets of its second pass, clock nets from insert_buffer that
# the incremental global routing had left without guides, while the 78 of
# its first pass had been routed; an incremental round on them alone
# routed none.
for {set retry 1} {![design_is_routed]} {incr retry} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend unrouted $net
  }
  utl::report "repair pass $pass: [llength $unrouted] nets without wires: [lmap net [lrange $unrouted 0 19] {$net getName}]"
  if {$retry > 2} {
    utl::error FLW 42 "the design has unrouted nets after repair pass $pass"
  }
  if {$retry == 2} {
    foreach net $unrouted {
      $net setSigType SIGNAL
    }
  }
  global_route -allow_congestion
  detailed_route {*}$route_args
}

write_db $build/5_3_eco_pass[expr {$pass + 1}].odb
set file [open $state_file w]
puts $file [list set done 0]
puts $file [list set target $target]
puts $file [list set clock_passes $clock_passes]
puts $file [list set previous $previous]
puts $file [list set best $best]
close $file
