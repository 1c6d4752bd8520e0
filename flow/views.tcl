# Liberty view of the placed or routed partition at one corner, for the top

source flow/common.tcl
set stage place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_stage $stage

# write_timing_model would count the ports' driving cell into every arc
set usid_no_drivers 1

# Placement views have ideal clocks. The routed ones carry the tree and the
# port budgets that count from its mean arrival.
if {$stage eq "place"} {
  read_constraints
  estimate_parasitics -placement
  set name [dict get {SS slow TT typical FF fast} $corner]
  write_timing_model -library_name ${design}_$name -cell_name $design $build/place/abstract_$name.lib
} else {
  # The wires come before the constraints, whose reference register for the
  # budgets is measured on them, and again after, since the timer takes the
  # output loads of a later set_load only once the wires are read anew
  set spef $build/$stage/$stage.spef
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints
  read_spef $spef
  write_timing_model -library_name ${design}_$corner -cell_name $design $build/$stage/${design}_$corner.lib
}
