read_db $::env(HANDOFF_ODB)

# Fill, pad-ring fillers, corners and bond pads stay out of both netlists.
# The plain one also leaves out the supply pads, which have no signal pin, so
# that it matches the SPEF. Antenna diodes stay in both, because the SPEF
# names their pins.
set spacers {}
set supplies {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap term [$master getMTerms] {expr {[$term getSigType] in {POWER GROUND} ? [continue] : 1}}]
    if {[$master getType] in {CORE_SPACER PAD_SPACER} || [string match COVER* [$master getType]]} {
      lappend spacers [$master getName]
    } elseif {[llength $signals] == 0} {
      lappend supplies [$master getName]
    }
  }
}
write_verilog -remove_cells [concat $spacers $supplies] $::env(HANDOFF_NETLIST)
write_verilog -remove_cells $spacers -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)
