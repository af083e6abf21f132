source $::env(PHRAE_DDM_FLOW)/read.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $sram/lef/$bank_master.lef
read_lef $views/ddm_band.lef
read_verilog $build/1_synth.v
link_design phrae_ddm
read_sdc $::env(PHRAE_DDM_SDC)
source $::env(PHRAE_DDM_FLOW)/wire_rc.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# ABC's buffers and delay gates go; repair puts back what the placed wires need.
# Cells that the RTL instantiates (delay chains, clock cells) keep their names and stay.
set abc_buffers {}
foreach inst [get_cells -filter "ref_name =~ sg13g2_buf_* || ref_name =~ sg13g2_dlygate*"] {
  if {[regexp {^_[0-9]+_$} [get_full_name $inst]]} { lappend abc_buffers $inst }
}
if {[llength $abc_buffers]} { remove_buffers {*}$abc_buffers }

# scan flops for plain ones, before the grid exists; the top's two chains are
# stitched by location once the cells are placed
set_dft_config -max_chains 2 -clock_mixing clock_mix
scan_replace

# the top's own cells: neither pad nor map bank nor partition
set own 0
set own_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} continue
  incr own
  set own_area [expr {$own_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set report [open $build/reports/synth_cells.txt w]
puts $report "abc_buffers_removed [llength $abc_buffers]"
puts $report "own_cells $own"
puts $report "own_area_um2 [format %.0f $own_area]"
close $report

# Sizes. The partitions stand in one row with plain 40 um channels. A map bank
# row lies north and south of them, each bank centred on a partition, with a
# channel for the bank pipelines between. A strip along the west pads is kept
# for the front end and one along the east pads for the link; no fence holds
# them there, because flat synthesis leaves most cells without a module name.
set band [$db findMaster ddm_band]
set band_width [ord::dbu_to_microns [$band getWidth]]
set band_height [ord::dbu_to_microns [$band getHeight]]
set bank [$db findMaster $bank_master]
set bank_width [ord::dbu_to_microns [$bank getWidth]]
set bank_height [ord::dbu_to_microns [$bank getHeight]]
set channel 40.0
set bank_channel 100.0
set front_strip 300.0
set link_strip 200.0

# the ring of pads (140 um of seal ring and bond pad, 180 um of I/O cell) and 30 um for the core ring
set ring_depth 350.0
set row_height 3.78
set site_width 0.48
set core_width [expr {$front_strip + 4 * $band_width + 3 * $channel + $link_strip}]
set core_height [expr {2 * $bank_height + 2 * $bank_channel + $band_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {ceil($core_width + 2 * $ring_depth)}]
set die_height [expr {ceil($core_height + 2 * $ring_depth)}]
set core_x [expr {round(($die_width - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die_height - $core_height) / 2 / $row_height) * $row_height}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]


# routing tracks on the cells' grid; the platform's own pitches miss the pin centres
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source $::env(PHRAE_DDM_FLOW)/pad_ring.tcl

# partitions, band 0 in the west; the row is centred between the two bank channels
set band_y [expr {$core_y + $bank_height + $bank_channel}]
set bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ddm_band"} { lappend bands [$inst getName] }
}
if {[llength $bands] != 4} { error "expected four partitions, found [llength $bands]" }
set bands [lsort -dictionary $bands]
set x [expr {$core_x + $front_strip}]
foreach name $bands {
  place_macro -macro_name $name -location [list $x $band_y] -orientation R0 -exact
  lappend band_x $x
  set x [expr {$x + $band_width + $channel}]
}

# Map banks: north row in R0 and south row mirrored, so the pins on each bank's
# lower edge face the partitions. Bank k stands over partition k.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} { lappend banks [$inst getName] }
}
if {[llength $banks] != 8} { error "expected eight map banks, found [llength $banks]" }
set banks [lsort -dictionary $banks]
set north_y [expr {$core_y + $core_height - $bank_height}]
foreach name $banks k {0 1 2 3 4 5 6 7} {
  set x [expr {[lindex $band_x [expr {$k % 4}]] + ($band_width - $bank_width) / 2}]
  set x [expr {round($x / $site_width) * $site_width}]
  if {$k < 4} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $core_y] -orientation MX -exact
  }
}

# rows stop 10 um short of every macro
cut_rows -halo_width_x 10 -halo_width_y 10

# The channels between partitions carry wires and repeaters only. A soft
# blockage left 26 flops, 12 tie cells and 3 clock gates in them on the fourth
# routed chip, so the blockage is hard through placement (flow/phrae_ddm/channels.tcl).
foreach x [lrange $band_x 1 end] {
  set channel_box [list [expr {$x - $channel}] $band_y $x [expr {$band_y + $band_height}]]
  odb::dbBlockage_create $block {*}[lmap v $channel_box {ord::microns_to_dbu $v}]
}

# Lane capture: the flops that a lane's data pads reach, with the delay chains
# between, and the lane's clock mux and inverter form a fixed group beside its pads.
proc pads_of {pattern} {
  set pads {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} { lappend pads [$iterm getInst] }
    }
  }
  return $pads
}

# The loads of a cell's outputs, once each, in the order of their names. A
# handle spells the object's memory address, which moves with the process's
# environment, so an order of handles would place the lane capture groups
# differently from one shell to the next.
proc loads_of {inst} {
  set block [ord::get_db_block]
  set names {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getIoType] eq "INPUT"} { lappend names [[$load getInst] getName] }
    }
  }
  return [lmap name [lsort -unique $names] {$block findInst $name}]
}

# cells from a pad up to and including the first registers
proc capture_cone {pads} {
  set cone {}
  set front $pads
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach load [loads_of $inst] {
        if {[dict exists $cone $load] || [[$load getMaster] isBlock] || [[$load getMaster] isPad]} continue
        dict set cone $load 1
        if {![regexp {^sg13g2_(s?df|dl[hl])} [[$load getMaster] getName]]} { lappend next $load }
      }
    }
    set front $next
  }
  return [dict keys $cone]
}

# Pack cells row by row from (x, y) upward, each row no wider than width, and fix them.
proc place_group {insts x y width} {
  set block [ord::get_db_block]
  set site [ord::microns_to_dbu 0.48]
  set left [ord::microns_to_dbu $x]
  set right [expr {$left + [ord::microns_to_dbu $width]}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] >= [ord::microns_to_dbu $y]} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set next $left
  foreach inst $insts {
    set cell_width [[$inst getMaster] getWidth]
    if {$next + $cell_width > $right} {
      set rows [lrange $rows 1 end]
      set next $left
    }
    lassign [lindex $rows 0] row_y row
    $inst setOrient [$row getOrient]
    $inst setLocation $next $row_y
    $inst setPlacementStatus FIRM
    set next [expr {$next + int(ceil(double($cell_width) / $site)) * $site}]
  }
}

# The group sits at the core's west edge, level with the lane's clock pad.
set capture_width 30.0
foreach lane {0 1} {
  set data_pads [pads_of "adc_data${lane}*"]
  set clock_pad [lindex [pads_of adc_clk$lane] 0]
  set clock_cells [loads_of $clock_pad]
  foreach mux $clock_cells {
    foreach load [loads_of $mux] {
      if {![regexp {^sg13g2_(s?df|dl[hl])} [[$load getMaster] getName]]} { lappend clock_cells $load }
    }
  }
  set capture [capture_cone $data_pads]
  set members [concat $clock_cells $capture]
  set pad_box [$clock_pad getBBox]
  set y [expr {[ord::dbu_to_microns [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]] - 10.0}]
  place_group $members [expr {$core_x + 2.4}] $y $capture_width

  # the delay chains and flops are the capture design, which no repair may change
  foreach inst $capture {
    $inst setDoNotTouch 1
  }
  puts "lane $lane capture group: [llength $members] cells at $y"
}

write_db $build/2_1_floorplan.odb
