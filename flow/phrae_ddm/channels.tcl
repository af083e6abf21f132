# The channels between partitions hold wires and repeaters only. Placement
# keeps logic out with hard blockages; from the clock tree on they are soft,
# so that clock and repair buffers can stand in them, and any other cell that
# legalization or a move put there goes to the channel's nearer end, beyond
# the partition row.
proc is_repeater {master} {
  if {[$master isBlock] || [$master isSequential]} { return 0 }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# A cell leaves a channel for the nearest row that lies wholly outside it.
# The rows do not end at the channel's edges: on the fifth routed chip bank
# 0's clock gate, put one cell height below a channel, was taken back by
# legalization onto the row that straddles the edge, 2.25 um inside.
proc row_edges {block} {
  set edges {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set edges [$box yMin] [$box yMax]
  }
  return [lsort -integer -stride 2 -index 0 $edges]
}

# cells other than repeaters, diodes and fillers that stand in a channel
proc channel_offenders {block} {
  set found {}
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ni {PLACED LOCKED}} continue
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_ANTENNACELL" || [is_repeater $master]} continue
      set box [$inst getBBox]
      if {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax] || [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} continue
      if {$inst ni $found} { lappend found $inst }
    }
  }
  return $found
}

proc clear_channels {block} {
  set rows [row_edges $block]
  set moved 0
  foreach inst [channel_offenders $block] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    set area ""
    foreach blockage [$block getBlockages] {
      set candidate [$blockage getBBox]
      if {[$box xMax] <= [$candidate xMin] || [$box xMin] >= [$candidate xMax] || [$box yMax] <= [$candidate yMin] || [$box yMin] >= [$candidate yMax]} continue
      set area $candidate
    }
    set middle [expr {([$area yMin] + [$area yMax]) / 2}]
    set y ""
    if {[$box yMin] < $middle} {
      foreach {bottom top} $rows {
        if {$top <= [$area yMin]} { set y $bottom }
      }
    } else {
      foreach {bottom top} $rows {
        if {$bottom >= [$area yMax]} {
          set y $bottom
          break
        }
      }
    }
    if {$y eq ""} {
      utl::error FLW 73 "no row outside the channel for [$inst getName]"
    }
    $inst setLocation [$box xMin] $y
    incr moved
  }
  utl::report "channels: $moved cells other than repeaters moved out"
}

# The soft blockage does not bar the legalizer: on the sixth routed chip it
# took bank 0's clock gate and a nand2_1, which clear_channels had moved one
# row out, back onto their sites in the channel. Around a legalization in
# which every other cell is held, the channels are therefore hard blockages
# (odb has no call that hardens a blockage, so each is made again). The
# placement check reads a hard blockage as a site off the rows, so it follows
# soften_channels.
proc harden_channels {block} {
  set boxes {}
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    lappend boxes [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
    odb::dbBlockage_destroy $blockage
  }
  foreach box $boxes {
    odb::dbBlockage_create $block {*}$box
  }
}

proc soften_channels {block} {
  foreach blockage [$block getBlockages] {
    $blockage setSoft
  }
}
