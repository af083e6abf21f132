# Open pins after the repair stage. On the fifth routed pass the repair's
# reroute of changed nets left five nets from a partition's output pins
# (u_receive0.res_data[25] and four more) routed to their loads but not to
# the partition's pin, 11 to 18 um short of it, with no router violation and
# every net holding wires. The extraction then lists no connection at those
# pins, which is how they are found here: each pass extracts in a session of
# its own, compares the connections that the SPEF gives each net with the
# pins that the database gives it, and routes every net that lacks one again
# from new global routes. The stage fails if any remains after three passes.
source $::env(PHRAE_DDM_FLOW)/read.tcl
read_db $build/5_3_eco.odb
set ::clock_tree_built 1
read_sdc $::env(PHRAE_DDM_SDC)
source $::env(PHRAE_DDM_FLOW)/wire_rc.tcl
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# {net count} of the connections in one SPEF file
proc spef_connections {path} {
  set names {}
  set counts {}
  set file [open $path]
  set section ""
  set net ""
  while {[gets $file line] >= 0} {
    if {$line eq "*NAME_MAP"} {
      set section map
      continue
    }
    if {$section eq "map"} {
      if {[regexp {^(\*\d+) (.+)$} $line -> key name]} {
        dict set names $key [plain $name]
        continue
      }
      if {$line eq ""} continue
      set section ""
    }
    if {[regexp {^\*D_NET (\S+) } $line -> key]} {
      set net [expr {[dict exists $names $key] ? [dict get $names $key] : [plain $key]}]
      dict set counts $net 0
    } elseif {$net ne "" && [regexp {^\*[IP] } $line]} {
      dict incr counts $net
    } elseif {$line eq "*CAP"} {
      set net ""
    }
  }
  close $file
  if {![dict size $counts]} {
    utl::error FLW 50 "no net read from $path"
  }
  return $counts
}

proc open_nets {stem} {
  global block build
  exec env EXTRACT_ODB=$stem.odb EXTRACT_SPEF_STEM=$stem \
    openroad -exit -no_init -no_splash -threads $::env(PHRAE_DDM_ROUTE_THREADS) \
    $::env(PHRAE_DDM_FLOW)/extract.tcl > $build/logs/[file tail $stem]_extract.log 2>@1
  set counts [spef_connections ${stem}_slow.spef]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set name [plain [$net getName]]
    if {![dict exists $counts $name]} {
      utl::error FLW 51 "net $name is routed but not in ${stem}_slow.spef"
    }
    if {[dict get $counts $name] < $pins} {
      lappend found $net
      utl::report "open: $name has $pins pins, [dict get $counts $name] connected"
    }
  }
  return $found
}

set_routing_layers -signal Metal2-TopMetal2 -clock Metal4-Metal5
foreach {layer adjustment} {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.2 TopMetal2 0.2} {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_thread_count $::env(PHRAE_DDM_ROUTE_THREADS)
set guides 0
for {set pass 1} {1} {incr pass} {
  set stem $build/5_4_connect_pass$pass
  write_db $stem.odb
  set opens [open_nets $stem]
  utl::report "connection pass $pass: [llength $opens] nets with an open pin"
  if {![llength $opens]} break
  if {$pass > 3} {
    utl::error FLW 52 "[llength $opens] nets still have an open pin after three passes"
  }
  # the database keeps no global routes, and the incremental router needs them
  if {!$guides} {
    global_route -allow_congestion
    set guides 1
  }
  global_route -start_incremental
  foreach net $opens {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -allow_congestion
  detailed_route -droute_end_iter 64 -output_drc $build/reports/5_4_connect_drc_$pass.rpt -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 53 "the design has unrouted nets after connection pass $pass"
  }
}
write_db $build/5_4_connect.odb
