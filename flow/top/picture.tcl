# Picture of the routed top from the DEF, without the supply grid and the partitions' obstructions

foreach lef $::env(TOP_LEFS) {
    read_lef $lef
}
read_def $::env(TOP_DEF)

set options {}
foreach control {"Nets/Power" "Nets/Ground" "Misc/Instances/Pins" "Misc/Instances/Blockages" "Tracks/Pref" \
        "Misc/Scale bar" "Instances/Physical/Fill cell"} {
    lappend options -display_option [list $control false]
}
lappend options -display_option [list "Misc/Instances/Names" true]

# About 600 pixels across, margin included
set die [[ord::get_db_block] getDieArea]
save_image -resolution [expr {[ord::dbu_to_microns [$die dx]] / 545.0}] {*}$options $::env(TOP_PNG)
