set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set reports $::env(TIMING_REPORTS)
set parasitics $::env(TIMING_PARASITICS)
file mkdir $reports

proc stop {message} {
  puts "FAIL  $message"
  exit 2
}

proc need {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "cannot read $path"
  }
  return $path
}

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# Arrival in seconds at the pad cell's own pin on a path from a port. The
# constraints put a board driver between the port and that pin, and its delay
# (about 0.2 ns) belongs to the board, not to the chip's insertion or lane delays.
proc pad_arrival {path side} {
  set start [$path start_path]
  set pad [lindex [$path pins] end-1]
  set transition [expr {[$start edge] eq "^" ? "rise" : "fall"}]
  set found {}
  set paths [[lindex [$pad vertices] 0] path_iterator $transition $side]
  while {[$paths has_next]} {
    set candidate [$paths next]
    set other [$candidate start_path]
    if {[$other pin] eq [$start pin] && [$other edge] eq [$start edge] && [$other arrival] == [$start arrival]} {
      lappend found [$candidate arrival]
    }
  }
  $paths finish
  if {[llength $found] == 0} {
    stop "no $side arrival at [get_full_name $pad] from [get_full_name [$start pin]]"
  }
  return [tcl::mathfunc::$side {*}$found]
}

# Runs a command and stops on any warning or error it reports, because a
# name that the reader drops leaves a path untimed without failing.
proc clean {what args} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $args} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$code} {
    stop "$what: $result"
  }
  if {[regexp -line {^(Warning|Error).*$} $messages line]} {
    stop "$what: $line"
  }
  return $result
}

# every input first, so that a missing one is named before an hour-long wait
set inputs {}
foreach name {TIMING_CHIP_NETLIST TIMING_CHIP_SPEF TIMING_BAND_NETLIST TIMING_BAND_SPEF TIMING_SDC} {
  set path $::env($name)
  if {![file isfile $path] || [file size $path] == 0} {
    lappend inputs $path
  }
}
if {[llength $inputs]} {
  stop "cannot read [join $inputs {, }]; flat timing needs both levels' final netlists and extracted SPEF"
}

if {$parasitics ni {extracted estimated}} {
  stop "TIMING_PARASITICS is '$parasitics', not extracted or estimated"
}
if {$parasitics eq "estimated"} {
  puts "note: parasitics estimated from placement, for development only; no figure here is a result"
}

# libraries of one corner
# the kit has no -40 C view of the SRAMs; -55 C is the nearest
set views {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
  stop "no libraries for corner '$corner'"
}
lassign [dict get $views $corner] cell_view pad_view memory_view
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty [need $platform/sg13g2_stdcell_$cell_view.lib]
read_liberty [need $platform/sg13g2_io_$pad_view.lib]
read_liberty [need $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist_$memory_view.lib]
read_liberty [need $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist_$memory_view.lib]

# netlists: one partition module under every ddm_band instance
read_verilog [need $::env(TIMING_CHIP_NETLIST)]
read_verilog [need $::env(TIMING_BAND_NETLIST)]
clean "link" link_design -no_black_boxes phrae_ddm
set bands [lsort [lmap cell [get_cells -quiet * -filter "ref_name == ddm_band"] {get_full_name $cell}]]
if {[llength $bands] != 4} {
  stop "expected four ddm_band instances, found [llength $bands]: $bands"
}
foreach band $bands {
  set leaves [llength [get_cells -quiet $band/*]]
  if {$leaves < 1000} {
    stop "$band holds $leaves cells; the partition's netlist is not linked under it"
  }
}

# constraints of the mode, OCV and propagated clocks
clean "constraints" read_sdc [need $::env(TIMING_SDC)]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_propagated_clock [all_clocks]

# Parasitics after the constraints, so that the port loads enter the networks.
# The final netlists leave out physical-only cells such as antenna diodes,
# which the SPEF still names, so the reader's warnings are counted here and
# the annotation check below decides.
proc read_parasitics {scope args} {
  global reports mode corner
  sta::redirect_string_begin
  set code [catch {read_spef {*}$args} result]
  set messages [sta::redirect_string_end]
  if {$code} {
    stop "read_spef $args: $result"
  }
  set warnings [regexp -all -line {^Warning} $messages]
  if {$warnings > 0} {
    set log $reports/spef_${scope}_${mode}_$corner.txt
    set file [open $log w]
    puts -nonewline $file $messages
    close $file
    puts "note: read_spef $args: $warnings warnings, in $log"
  }
}
read_parasitics chip [need $::env(TIMING_CHIP_SPEF)]
foreach band $bands {
  read_parasitics $band -path $band [need $::env(TIMING_BAND_SPEF)]
}
# Drivers without parasitics may only be those that time nothing: outputs
# that drive no load (clock tree dummy loads, unused SRAM outputs), tie cells
# (the SPEF names their nets like the cells, which the reader takes for pins)
# and the port nets between pads and bond pads, which have no wire.
proc untimed {driver {loads {}}} {
  if {[get_ports -quiet $driver] ne ""} {
    return 1
  }
  set pin [get_pins -quiet $driver]
  if {[llength $pin] != 1} {
    return 0
  }
  if {[$pin net] eq "NULL" || [string match sg13g2_tie* [get_property [$pin instance] ref_name]]} {
    return 1
  }
  if {$loads eq ""} {
    set loads [lmap load [get_fanout -from $pin -flat -levels 1] {
      expr {$load eq $pin ? [continue] : [get_full_name $load]}
    }]
  }
  foreach load $loads {
    if {[get_ports -quiet $load] eq ""} {
      return 0
    }
  }
  return 1
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set sections {}
set drivers {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section whole
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> driver] && $section ne ""} {
    dict set drivers $driver {}
  } elseif {[regexp {^  (\S+)$} $line -> load] && $section eq "partial"} {
    dict lappend drivers $driver $load
  } elseif {[string trim $line] ne ""} {
    stop "parasitic annotation report not understood at '$line'"
  }
  lappend sections $section
}
if {"whole" ni $sections || "partial" ni $sections} {
  stop "parasitic annotation report incomplete"
}
set let_pass 0
dict for {driver loads} $drivers {
  if {![untimed $driver $loads]} {
    stop "no parasitics at driver $driver [lrange $loads 0 4]"
  }
  incr let_pass
}
puts "parasitics: $let_pass drivers without them, all untimed (dangling, tie or pad nets)"

set stamp "$mode $corner, $parasitics parasitics"
puts "read: [llength [get_cells -hierarchical *]] instances, [llength $bands] partitions, $stamp"
