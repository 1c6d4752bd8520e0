# Picture of the ECO's new cells on the routed top, highlighted without the wires, in the part of the
# die that holds them

foreach lef $::env(TOP_LEFS) {
    read_lef $lef
}
read_def $::env(TOP_DEF)

set xs {}
set ys {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match eco_* [$inst getName]]} {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
if {![llength $xs]} {
    puts "picture: no ECO cells"
    exit 1
}
set margin [ord::microns_to_dbu 4.0]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {ord::dbu_to_microns $value}]
puts "picture: [expr {[llength $xs] / 2}] ECO cells within $area um"

puts "picture: [select -type Inst -name eco_* -highlight 0] cells highlighted"
set options {}
foreach control {"Nets/Signal" "Nets/Clock" "Nets/Power" "Nets/Ground" "Misc/Instances/Pins" "Misc/Instances/Blockages" \
        "Tracks/Pref" "Instances/Physical/Fill cell"} {
    lappend options -display_option [list $control false]
}
save_image -area $area -resolution [expr {([lindex $area 2] - [lindex $area 0]) / 900.0}] {*}$options $::env(TOP_PNG)
