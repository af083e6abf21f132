source $::env(PHRAE_DDM_FLOW)/read.tcl
read_db $build/2_2_pdn.odb
read_sdc $::env(PHRAE_DDM_SDC)
source $::env(PHRAE_DDM_FLOW)/wire_rc.tcl

# Each port net joins a pad to the board, whose driver and load the pad sees
# directly: no buffer goes there.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} { [$bterm getNet] setDoNotTouch 1 }
}

# The clock tree's balancing and hold buffers add about a third to the cells
# of the bank channels, so placement leaves them room there.
global_placement -density 0.45 -timing_driven -routability_driven

# Synthesis leaves one tie cell each for all constant inputs, the map banks'
# strapped pins and every reset pin of a flop without a reset among them. The
# lane capture flops lose their guard only while their reset pins move to shared ties.
set ::env(TIEHI_CELL_AND_PORT) "sg13g2_tiehi L_HI"
set ::env(TIELO_CELL_AND_PORT) "sg13g2_tielo L_LO"
set ::env(TIE_MAX_FANOUT) 8
set ::env(TIE_REACH) 60
set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend fixed $inst
    $inst setDoNotTouch 0
  }
}
source $::env(PHRAE_DDM_FLOW)/../common/ties.tcl
foreach inst $fixed {
  $inst setDoNotTouch 1
}
write_db $build/3_1_place_gp.odb

# Case analysis holds the test pins, and repair passes over a constant net, yet
# test_mode and scan_en reach every test clock mux and clock gate across the die.
estimate_parasitics -placement
set test_pins [get_ports {test_mode scan_en scan_in[*]}]
unset_case_analysis $test_pins
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $test_pins

# Repair looks past two kinds of paths. The lane capture is a fixed group whose
# slack no repair may change, and the link outputs are timed against a forwarded
# clock that has no insertion before the tree. Both are reported on their own.
set lanes [get_ports {adc_data0[*] adc_data1[*]}]
set link_outputs [get_ports {host_tx_data[*]}]
set_false_path -from $lanes
set_false_path -to $link_outputs
repair_timing -setup -setup_margin 0.1 -skip_pin_swap
# Repair buffers on long wires can land over a partition, up to 820 um from a
# free row now that the channels are blocked.
detailed_placement -max_displacement {1500 1500}

# legalizing moves cells off their ideal spots: one more round on the legal placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -skip_pin_swap
detailed_placement -max_displacement {1500 1500}
unset_path_exceptions -from $lanes
unset_path_exceptions -to $link_outputs
optimize_mirroring
check_placement -verbose
write_db $build/3_place.odb

# outlines for the layout picture
set boxes [open $build/3_place.boxes w]
set die [[ord::get_db_block] getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "ddm_band"} {
    set kind partition
  } elseif {[$master isBlock]} {
    set kind bank
  } elseif {[$master isPad] || [$master isCover]} {
    set kind pad
  } elseif {[$master getType] eq "CORE"} {
    set kind cell
  } else {
    continue
  }
  set box [$inst getBBox]
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes

set stage 3_place
source $::env(PHRAE_DDM_FLOW)/report.tcl
