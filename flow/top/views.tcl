# usid_top views for chip integration: the LEF abstract, and a Liberty view of the corner that this
# session has loaded, on the extracted wires of the final layout

source [file join [file dirname [info script]] load.tcl]
read_db $::env(TOP_BUILD)/6_final.odb
set ::clock_tree_built 1
set ::usid_no_drivers 1

set corner $::env(TOP_CORNERS)
set spef $::env(TOP_BUILD)/6_final.spef
set out $::env(TOP_BUILD)/handoff
file mkdir $out

# The wires come before the constraints, whose budgets count from the mean register arrival
# measured on them, and again after, since the timer takes later output loads only with new wires
read_spef $spef
read_top_constraints
read_spef $spef
write_timing_model -library_name usid_top_$corner -cell_name usid_top $out/usid_top_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef $out/usid_top.lef
}
puts "views: usid_top $corner written"
