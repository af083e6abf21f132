set ::clock_tree_built 1
source [file dirname [info script]]/../common/open.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file rootname $::env(STAGE_INPUT)]_$corner.spef
}
source [file dirname [info script]]/report.tcl

# A size-one gate or flop that pulls a long wire on a setup path short of its
# margin gets a buffer beside it, since repair_timing could not buffer such
# nets (RSZ-0075). Buffers on the path are left to repair_timing.
set block [ord::get_db_block]
set margin $::env(BAND_ECO_SETUP_MARGIN)
set reach $::env(BAND_ECO_WIRE_REACH)
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
set drivers {}
foreach end [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 1000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint] {
  foreach pin [[$end path] pins] {
    if {![$pin is_driver] || [$pin is_top_level_port]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match "*_1" $master] || [string match "sg13g2_buf_*" $master]} continue
    set net [$iterm getNet]
    lassign [$inst getLocation] x y
    set far 0
    foreach load [$net getITerms] {
      lassign [[$load getInst] getLocation] load_x load_y
      set distance [expr {(abs($load_x - $x) + abs($load_y - $y)) / 1000.0}]
      if {$distance > $far} {
        set far $distance
      }
    }
    if {$far > $reach} {
      dict set drivers [$net getName] [list [expr {$x / 1000.0}] [expr {$y / 1000.0}] $far [$inst getName]]
    }
  }
}
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

remove_fillers
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
global_route -start_incremental
set changed {}
dict for {name place} $drivers {
  lassign $place x y far driver
  utl::report [format "buffer at %s on %s, loads up to %.0f um away" $driver $name $far]
  set net [sta::sta_to_db_net [get_nets $name]]
  set index [expr {[llength $changed] / 2}]
  insert_buffer -buffer_cell $::env(BAND_ECO_WIRE_BUFFER) -net [get_nets $name] -location [list $x $y] \
    -buffer_name eco_wire_$index -net_name eco_wire_net_$index
  lappend changed $net
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(BAND_ECO_WIRE_BUFFER) && [$iterm isInputSignal]} {
      lappend changed [[[$iterm getInst] findITerm X] getNet]
    }
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "nets to route again: [llength $changed]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_final.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
source [file dirname [info script]]/route.tcl
source [file dirname [info script]]/../common/checks.tcl

set stem [file rootname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
file copy -force $::env(STAGE_SDC) $stem.sdc
write_def $stem.def
write_verilog -remove_cells [find_physical_only_masters] $stem.v
set spef_stem $stem
source [file dirname [info script]]/extract.tcl
report_design_area
source [file dirname [info script]]/report.tcl
