set build $::env(PHRAE_DDM_BUILD)
read_db $build/3_2_scan.odb
set block [ord::get_db_block]
set top_chains {8 9}
set passed 0
set failed 0

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passed
    puts "pass: $message"
  } else {
    incr ::failed
    puts "FAIL: $message"
  }
}

# up to five names behind a message
proc sample {names} {
  if {![llength $names]} { return "" }
  return " ([llength $names]: [join [lrange $names 0 4] {, }])"
}

proc pad_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no port $port" }
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    if {![[$pad getMaster] isPad]} continue
    foreach pin {p2c c2p} {
      set core_side [$pad findITerm $pin]
      if {$core_side ne "NULL" && [$core_side getNet] ne "NULL"} { return [$core_side getNet] }
    }
  }
  error "no pad on $port"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]
}

# nets that a net reaches through buffers, itself included
proc buffered {net} {
  set found [dict create $net 1]
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
        set output [[[$iterm getInst] findITerm X] getNet]
        if {$output ne "NULL" && ![dict exists $found $output]} {
          dict set found $output 1
          lappend next $output
        }
      }
    }
    set front $next
  }
  return [dict keys $found]
}

# clock source pad and edge of a clock net
proc clock_source {net test_nets} {
  if {[dict exists $::sources $net]} { return [dict get $::sources $net] }
  set start $net
  set edge rise
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [list "undriven" $edge] }
    set inst [$driver getInst]
    if {[[$inst getMaster] isPad]} {
      set source [list [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName] $edge]
      dict set ::sources $start $source
      return $source
    }
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* - sg13g2_dlygate* { set pin A }
      sg13g2_inv_* {
        set pin A
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      }
      sg13g2_slgcp_* - sg13g2_lgcp_* { set pin CLK }
      sg13g2_mux2_* {
        if {![dict exists $test_nets [[$inst findITerm S] getNet]]} { return [list "mux [$inst getName]" $edge] }
        set pin A0
      }
      default { return [list "cell [$inst getName]" $edge] }
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { return [list "open [$inst getName]" $edge] }
  }
  return [list "loop" $edge]
}

# inputs of the gate that drives a scan output pad, through buffers and inverters
proc exit_pins {port} {
  set pins {}
  set net [pad_net $port]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isPad]} break
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set pins $iterm 1
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return $pins
}

set test_nets {}
foreach net [buffered [pad_net test_mode]] { dict set test_nets $net 1 }
set sources {}

# first stages: stage1 of sync_bit and reset_sync, *_sync_stage of a FIFO
set first_stage {\.stage1\$|_sync_stage\\?\[}

# every flop a scan flop, every scan enable from the pad
set flops {}
set plain {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    lappend flops $inst
  } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"} {
    lappend plain [$inst getName]
  }
}
check {[llength $plain] == 0} "every flop is a scan flop[sample $plain]"
set enable_nets {}
foreach net [buffered [pad_net scan_en]] { dict set enable_nets $net 1 }
set stray {}
foreach inst $flops {
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL" || ![dict exists $enable_nets $net]} { lappend stray [$inst getName] }
}
check {[llength $stray] == 0} "every scan enable from scan_en[sample $stray]"

# the partitions' chains: the pads meet a partition's pins
for {set chain 0} {$chain < 8} {incr chain} {
  set into {}
  foreach net [buffered [pad_net "scan_in\[$chain\]"]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { lappend into [$iterm getInst] }
    }
  }
  set from {}
  dict for {iterm -} [exit_pins "scan_out\[$chain\]"] {
    set driver [driver_of [$iterm getNet]]
    # repair buffers may stand between the partition's pin and the gate
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} { lappend from [$driver getInst] }
  }
  check {[llength $into] == 1 && [llength $from] == 1 && $into eq $from} \
    "chain $chain runs through one partition ([lmap inst [concat $into $from] {$inst getName}])"
}

# The top's chains, walked from the scan input pad to the scan output gate.
# An inverted-clock flop may follow only the pad or another such flop of its
# group, and a lockup latch stands exactly where the clock group changes.
set latch_master sg13g2_dllrq_1
set seen {}
set walked {}
foreach chain $top_chains {
  set exits [exit_pins "scan_out\[$chain\]"]
  set net [pad_net "scan_in\[$chain\]"]
  set previous ""
  set previous_kind pad
  set flop_count 0
  set broken ""
  set rows {}
  set unresolved {}
  set bad_latches {}
  set unlocked {}
  set exposed {}
  set falling 0
  while {true} {
    set loads {}
    foreach reached [buffered $net] {
      foreach iterm [$reached getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set master [[$iterm getInst] getMaster]
        if {[dict exists $exits $iterm] || ($pin eq "SCD" && [[$iterm getInst] findITerm SCE] ne "NULL") ||
            ($pin eq "D" && [$master getName] eq $latch_master)} {
          lappend loads $iterm
        }
      }
    }
    if {[llength $loads] != 1} {
      set broken ", broken: [llength $loads] scan loads on [$net getName]"
      break
    }
    set iterm [lindex $loads 0]
    if {[dict exists $exits $iterm]} break
    set inst [$iterm getInst]
    if {[dict exists $seen $inst]} {
      set broken ", broken: [$inst getName] reached twice"
      break
    }
    dict set seen $inst $chain
    set latch [expr {[[$inst getMaster] getName] eq $latch_master}]
    lassign [clock_source [[$inst findITerm [expr {$latch ? "GATE_N" : "CLK"}]] getNet] $test_nets] group edge
    if {![regexp {^[a-z_0-9]+$} $group]} { lappend unresolved [$inst getName] }
    lassign [lrange [lindex $rows end] 3 4] previous_group previous_edge

    if {$latch} {
      set reset [driver_of [[$inst findITerm RESET_B] getNet]]
      set tied [expr {$reset ne "NULL" && [[[$reset getInst] getMaster] getName] eq "sg13g2_tiehi"}]
      if {$previous_kind ne "flop" || [list $previous_group $previous_edge] ne [list $group $edge] || !$tied} {
        lappend bad_latches [$inst getName]
      }
      lappend rows [list $chain [llength $rows] [$inst getName] $group [expr {$edge eq "rise" ? "low" : "high"}]]
      set previous_kind latch
    } else {
      if {$previous_kind eq "flop" && $previous_group ne $group} { lappend unlocked [$inst getName] }
      if {$previous_kind eq "latch" && $previous_group eq $group} { lappend bad_latches [lindex $rows end 2] }
      if {$edge eq "fall"} {
        incr falling
        if {$previous_kind eq "latch" || ($previous_kind eq "flop" && ($previous_edge ne "fall" || $previous_group ne $group))} {
          lappend exposed [$inst getName]
        }
      }
      lappend rows [list $chain [llength $rows] [$inst getName] $group $edge]
      set previous $inst
      set previous_kind flop
      incr flop_count
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set broken ", broken: [$inst getName] has no output net"
      break
    }
  }
  check {$broken eq "" && $previous_kind eq "flop"} \
    "chain $chain from scan_in\[$chain\] to the scan_out\[$chain\] gate: $flop_count flops, [expr {[llength $rows] - $flop_count}] latches$broken"
  check {[llength $unresolved] == 0} "chain $chain: every clock traced to a pad[sample $unresolved]"
  check {[llength $unlocked] == 0} "chain $chain: a lockup latch at every change of clock group[sample $unlocked]"
  check {[llength $bad_latches] == 0} \
    "chain $chain: every latch between two clock groups, on the launching flop's clock, reset tied high[sample $bad_latches]"
  check {[llength $exposed] == 0} \
    "chain $chain: $falling inverted-clock flops, none behind a rising-edge flop or a latch[sample $exposed]"
  if {$previous ne ""} {
    check {![regexp $first_stage [$previous getName]]} \
      "chain $chain does not end on a synchronizer's first stage ([$previous getName])"
  }
  dict set lengths $chain $flop_count
  dict set walked $chain $rows
}

# every scan flop on exactly one chain, and the chains balanced
set missing {}
foreach inst $flops {
  if {![dict exists $seen $inst]} { lappend missing [$inst getName] }
}
check {[llength $missing] == 0} "every scan flop on exactly one chain[sample $missing]"
set spread [expr {abs([dict get $lengths 8] - [dict get $lengths 9])}]
check {$spread <= 1} "chain lengths [dict values $lengths] differ by at most one"

# the chain list agrees with the walk, line by line
set expected {}
foreach chain $top_chains {
  lappend expected {*}[dict get $walked $chain]
}
set listed {}
set chain_file [open $build/3_2_scan.chains]
while {[gets $chain_file line] >= 0} {
  lappend listed [regexp -all -inline {\S+} $line]
}
close $chain_file
set mismatch -1
for {set index 0} {$index < max([llength $listed], [llength $expected])} {incr index} {
  if {[lindex $listed $index] ne [lindex $expected $index]} {
    set mismatch $index
    break
  }
}
check {$mismatch < 0} "chain list matches the netlist ([llength $listed] lines[expr {$mismatch < 0 ? "" : ", first difference at line [expr {$mismatch + 1}]: [lindex $listed $mismatch] against [lindex $expected $mismatch]"}])"

puts "chains: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
