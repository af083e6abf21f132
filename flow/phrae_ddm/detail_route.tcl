source $::env(PHRAE_DDM_FLOW)/read.tcl
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(PHRAE_DDM_SDC)
source $::env(PHRAE_DDM_FLOW)/wire_rc.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Fill goes in before routing, which then keeps clear of it. Decap cells
# break the kit's Metal1 spacing rule, so there is plain fill only.
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
filler_placement $fill_cells
global_connect
check_placement -verbose

set_thread_count $::env(PHRAE_DDM_ROUTE_THREADS)
set_routing_layers -signal Metal2-TopMetal2 -clock Metal4-Metal5
set route_args [list -droute_end_iter 64 -output_drc $build/reports/5_2_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antennas that only the detailed routes show are reported, not repaired: a
# diode round here may stop on cells that its legalizer can't place, which
# would lose the routing.
check_antennas -report_file $build/reports/5_2_route_antennas.rpt
if {![design_is_routed]} {
  utl::error FLW 40 "the design has unrouted nets"
}

# A net named like an instance (a tie cell's) can't be read back from Verilog
# or SPEF, so it takes a suffix.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}
write_db $build/5_2_route.odb
