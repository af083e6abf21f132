read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# Development only: a placed level's wires estimated in the shape of the final
# SPEF, so that the flat scripts can run before routing. A SPEF node of a net
# named like an instance reads as that instance's pin, so such nets are renamed.
if {[info exists ::env(ESTIMATE_SPEF)]} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  read_liberty $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  puts "renamed $renamed nets that share a name with an instance"
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
}

# Cells without a signal pin and the bond pads stay out. Antenna diodes stay
# in, unlike the flow's own netlist, because the extracted SPEF names their
# pins and a net loses its parasitics where a node cannot be found.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap term [$master getMTerms] {expr {[$term getSigType] in {POWER GROUND} ? [continue] : 1}}]
    if {[llength $signals] == 0 || [string match COVER* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
