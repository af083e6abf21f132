source $::env(PHRAE_DDM_FLOW)/read.tcl
read_db $build/4_2_lane.odb
set ::clock_tree_built 1
read_sdc $::env(PHRAE_DDM_SDC)
source $::env(PHRAE_DDM_FLOW)/wire_rc.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The host needs transmit data 16 ns ahead of the forwarded clock's rising
# edge. The flow's own timing ends the forwarded clock's latency at 2.4 ns,
# without the 3.6 ns that its pad takes into the board's 5 pF, and so read the
# data 0.55 ns late, while flat timing and sign-off carry both pads and read
# 2.8 ns of setup on the first routed chip. Four delay cells before the clock
# pad settle the flow's reading and cost about 1 ns of the 17 ns of hold at
# the host's pins.
set tx_clock_pad [get_pins u_pad_east_host_tx_clk/c2p]
set tx_clock_driver [[[[$block findInst u_pad_east_host_tx_clk] findITerm c2p] getNet] getFirstOutput]
lassign [[$tx_clock_driver getInst] getLocation] x y
foreach stage {1 2 3 4} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $tx_clock_pad \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name host_tx_clock_delay -net_name host_tx_clock_delay
}

# In shift, the tester may drive a scan input right at the clock edge, and the
# core clock reaches the first flop of a partition's chain about 3 ns after
# its pad, which left hold 2.2 ns short at slow. Each of the partitions' scan
# inputs therefore passes six delay cells; shift setup keeps over 7 ns.
foreach index {0 1 2 3 4 5 6 7} {
  set pad_net [get_nets -of_objects [get_pins u_pad_south_scan_in_$index/p2c]]
  set loads [get_pins -of_objects $pad_net -filter "direction == input"]
  set first [sta::sta_to_db_pin [lindex $loads 0]]
  lassign [$first getAvgXY] found x y
  foreach stage {1 2 3 4 5 6} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $loads \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 - 20.0}]] \
      -buffer_name scan_in_delay -net_name scan_in_delay
  }
}

# The partition's abstract carries no antenna areas, so the router can't see
# the gates behind its inputs or the wires behind its outputs. A diode goes
# beside each partition input and beside each top gate that a partition drives.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {block diode net x y} {
  set inst [odb::dbInst_create $block $diode "partition_diode_$::diodes"]
  incr ::diodes
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "ddm_band"} continue
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $block $diode $net $x $y
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [$load getInst] eq $partition} continue
      lassign [[$load getInst] getLocation] x y
      add_diode $block $diode $net $x $y
    }
  }
}
utl::report "partition edges: $diodes antenna diodes"
global_connect
source $::env(PHRAE_DDM_FLOW)/channels.tcl
clear_channels $block
detailed_placement
check_placement -verbose

# Signals may use every layer up to TopMetal2. Crowding Metal2 slows detailed
# routing most, so it keeps the most room, and the thick top metals, which
# carry the grid, are left to long nets. Clock nets keep to Metal4 and Metal5,
# the layers whose resistance the clock tree stage was built and balanced on.
set_routing_layers -signal Metal2-TopMetal2 -clock Metal4-Metal5

# The tree builder gives every clock net double spacing, which the crowded
# bank channels can't hold: the router then drops the rule one net at a time
# and reroutes all nets after each, which never ended. Clock nets keep the
# default rule.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
foreach {layer adjustment} {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.2 TopMetal2 0.2} {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $build/reports/5_1_grt_congestion.rpt -verbose \
  -allow_congestion -congestion_iterations 20
set parasitics -global_routing
set stage 5_1_grt_first
source $::env(PHRAE_DDM_FLOW)/report.tcl

# repair on the routes' parasitics, the lane capture and link outputs aside as before
set lanes [get_ports {adc_data0[*] adc_data1[*]}]
set link_outputs [get_ports {host_tx_data[*]}]
set_false_path -from $lanes
set_false_path -to $link_outputs
# The margins are wider than at placement: on the second routed pass the
# extracted routes put 29 pins up to 21% over the 300 fF limit that these
# parasitics had met with 20% to spare.
# the test pins free, as at the clock tree
set test_pins [get_ports {test_mode scan_en scan_in[*]}]
unset_case_analysis $test_pins
repair_design -slew_margin 30 -cap_margin 40
set_case_analysis 0 $test_pins
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_pin_swap
# Hold is repaired at the clock tree in both modes and again on the extracted
# routes, where the clock's balancing moves it. Here, on global-route
# parasitics, it took 1,500 s for 50 buffers on the fifth routed chip
# (runs/chip_route_7.rst), and the repair stage's first pass still found 612
# endpoints on the extraction.
unset_path_exceptions -from $lanes
unset_path_exceptions -to $link_outputs
global_route -start_incremental
# repair buffers on long wires may land over a partition or a bank, far from a row
clear_channels $block
detailed_placement -max_displacement {1500 1500}
global_route -end_incremental -congestion_report_file $build/reports/5_1_grt_congestion_repair.rpt -allow_congestion

write_db $build/5_1_grt_repaired.odb

# Diodes where the routes break the antenna rule, one round, aiming 30% below
# the limit: with 10% the detailed routes of the second pass left 100 nets
# above it. Without
# -allow_congestion the reroute after the diodes chased the last overflow for
# over an hour, and a second round stopped on diodes that its own legalizer
# could not place (DPL-0036 on 33 cells).
repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30 -allow_congestion
check_placement -verbose
global_connect
check_antennas -report_file $build/reports/5_1_grt_antennas.rpt

write_db $build/5_1_grt.odb
set stage 5_1_grt
source $::env(PHRAE_DDM_FLOW)/report.tcl
