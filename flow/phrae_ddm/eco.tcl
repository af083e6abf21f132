# The repair stage on the routed chip: passes of eco_pass.tcl, each in an
# OpenROAD session of its own, from the routed database to 5_3_eco.odb.
#
# In one session for all passes, OpenROAD's estimator kept a source of
# parasitics across the passes' edits, routings and extractions, and a
# repair refused to start with EST-0104 (inconsistent parasitics state):
# on a trial at the first repair of its fifth pass, and on another, which
# estimated from placement before reading each extraction, in the clock
# edits of its first. A fresh session on the same pass's database did not
# meet it (runs/chip_eco_4.rst). Each pass therefore starts from its own
# database on disk, with no estimator state from the passes before.
set build $::env(PHRAE_DDM_BUILD)
file delete -force $build/5_3_eco.odb
foreach stale [glob -nocomplain $build/5_3_eco_pass*.odb $build/5_3_eco_pass*_*.spef $build/5_3_eco_state_*.tcl] {
  file delete $stale
}
file copy $build/5_2_route.odb $build/5_3_eco_pass1.odb

for {set pass 1} {1} {incr pass} {
  utl::report "repair stage: pass $pass in a session of its own"
  exec env PHRAE_DDM_ECO_PASS=$pass \
    openroad -exit -no_init -no_splash -threads $::env(PHRAE_DDM_ROUTE_THREADS) \
    $::env(PHRAE_DDM_FLOW)/eco_pass.tcl >@ stdout 2>@ stderr
  set state_file $build/5_3_eco_state_$pass.tcl
  if {![file exists $state_file]} {
    utl::error FLW 55 "repair pass $pass ended without writing its state"
  }
  set done ""
  set chosen ""
  source $state_file
  if {$done eq "1"} break
  if {$done ne "0" || ![file exists $build/5_3_eco_pass[expr {$pass + 1}].odb]} {
    utl::error FLW 56 "repair pass $pass left no database for the next pass"
  }
}
if {$chosen ne ""} {
  exec env PHRAE_DDM_ECO_PASS=$chosen PHRAE_DDM_ECO_FINISH=1 \
    openroad -exit -no_init -no_splash -threads $::env(PHRAE_DDM_ROUTE_THREADS) \
    $::env(PHRAE_DDM_FLOW)/eco_pass.tcl >@ stdout 2>@ stderr
}
if {![file exists $build/5_3_eco.odb]} {
  utl::error FLW 57 "the repair stage ended without its database"
}
utl::report "repair stage: ended after pass $pass[expr {$chosen ne {} ? ", on pass $chosen's database" : {}}]"
