# Liberty view of the placed partition at one corner, for the top

source flow/common.tcl
read_stage place

# write_timing_model would count the ports' driving cell into every arc
set usid_no_drivers 1
read_constraints
estimate_parasitics -placement

set name [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name ${design}_$name -cell_name $design $build/place/abstract_$name.lib
