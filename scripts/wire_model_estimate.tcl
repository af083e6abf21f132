# global routes' parasitics of a routed chip, written as SPEF for scripts/wire_model.py
# PHRAE_DDM_BUILD, PHRAE_DDM_VIEWS, PHRAE_DDM_FLOW and WIRE_MODEL_SPEF set by the caller
source $::env(PHRAE_DDM_FLOW)/read.tcl
read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(PHRAE_DDM_SDC)
source $::env(WIRE_MODEL_RC)
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-TopMetal2 -clock Metal4-Metal5
foreach {layer adjustment} {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.2 TopMetal2 0.2} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing -spef_file $::env(WIRE_MODEL_SPEF)
