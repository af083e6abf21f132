source $::env(PHRAE_DDM_FLOW)/read.tcl
read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(PHRAE_DDM_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The routed chip extracts well above the global routes' estimate: on the
# fourth routed pass setup went from +0.005 ns after global routing to
# -1.085 ns, on long nets that a weak gate drives. The last misses are
# therefore repaired on the extracted routes of the detailed routing, and the
# chip is routed again from its global routes.
set ::env(RCX_RULES) $platform/rcx_patterns.rules
set ::env(BAND_RCX_SCALES) {slow 1.12 typ 1 fast 0.88}
set ::env(CORNERS) {slow fast}
set spef_stem $build/5_3_eco_input
source $::env(PHRAE_DDM_FLOW)/../ddm_band/extract.tcl
set parasitics extracted
set stage 5_3_eco_input
source $::env(PHRAE_DDM_FLOW)/report.tcl

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}

# Cells already placed are LOCKED through legalization, so that only the
# repair's new and resized cells move and the rest keep the places that the
# extraction was made on.
set_routing_layers -signal Metal2-TopMetal2 -clock Metal4-Metal5
foreach {layer adjustment} {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.2 TopMetal2 0.2} {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
set locked {}
set before_masters {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
    dict set before_masters [$inst getName] [[$inst getMaster] getName]
  }
}
# The database keeps no global routes, and the incremental router needs them,
# so they are built again with the stage's settings first.
global_route -allow_congestion
global_route -start_incremental

# repair as at global routing, the lane capture and link outputs aside
set lanes [get_ports {adc_data0[*] adc_data1[*]}]
set link_outputs [get_ports {host_tx_data[*]}]
set_false_path -from $lanes
set_false_path -to $link_outputs
# Setup is repaired by sizing alone: buffering a routed net stopped on nets
# whose rebuilt routes missed a pin (RSZ-0074). Hold buffers go in first.
repair_timing -hold -hold_margin $::env(PHRAE_DDM_ECO_HOLD_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(PHRAE_DDM_ECO_SETUP_MARGIN) -sequence "sizeup,swap" -verbose

# In shift the test clock muxes put every register on the core clock, and the
# synchronizers' hold, which func leaves to its exceptions between clocks, is
# timed: after the first trial of this stage 12 such endpoints missed by up to
# 0.352 ns. The shift constraints' case analysis on top of func's leaves those
# paths on one clock, so hold is repaired once more with it; setup is then
# judged at the core clock's func period, which only makes the repair warier.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $::env(PHRAE_DDM_ECO_HOLD_MARGIN) -verbose
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from $lanes
unset_path_exceptions -to $link_outputs

foreach inst $locked {
  set name [$inst getName]
  if {[dict exists $before_masters $name] && [dict get $before_masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {300 300}
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Every signal net loses its detailed wires and keeps its global route.
# Routing only the nets that the repair changed stopped in the router's first
# iteration on DRT-1010 (a wire with a step in both directions) at 49 places
# along the partitions' and banks' edges, on nets that the repair had not
# touched, both here and in an earlier trial on the first routed chip.
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    incr changed
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "nets that the repair changed: $changed; every signal net is routed again"
global_route -end_incremental -congestion_report_file $build/reports/5_3_eco_congestion.rpt -allow_congestion

set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
filler_placement $fill_cells
global_connect
check_placement -verbose

set_thread_count $::env(PHRAE_DDM_ROUTE_THREADS)
detailed_route -droute_end_iter 64 -output_drc $build/reports/5_3_eco_drc.rpt -verbose 1
check_antennas -report_file $build/reports/5_3_eco_antennas.rpt
if {![design_is_routed]} {
  utl::error FLW 42 "the design has unrouted nets after the repair"
}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}
write_db $build/5_3_eco.odb
