source $::env(PHRAE_DDM_FLOW)/read.tcl
set ::env(REPORTS_DIR) $build/reports
source $::env(FLOW_HOME)/scripts/util.tcl
read_db $build/5_4_connect.odb
set ::clock_tree_built 1
read_sdc $::env(PHRAE_DDM_SDC)
source $::env(PHRAE_DDM_FLOW)/wire_rc.tcl
set_propagated_clock [all_clocks]
global_connect
check_placement -verbose

# database, DEF and netlist ahead of extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $build/6_final.v
file copy -force $::env(PHRAE_DDM_SDC) $build/6_final.sdc

# the partition's extraction: the kit's nominal rules, scaled for each corner
set ::env(RCX_RULES) $platform/rcx_patterns.rules
set ::env(BAND_RCX_SCALES) {slow 1.12 typ 1 fast 0.88}
set ::env(CORNERS) {slow fast}
set spef_stem $build/6_final
source $::env(PHRAE_DDM_FLOW)/../ddm_band/extract.tcl

set parasitics extracted
set stage 6_final
source $::env(PHRAE_DDM_FLOW)/report.tcl
report_design_area
