# Picture of a routed level with its spare groups highlighted, drawn by
# OpenROAD's GUI offscreen from the DEF, over the part of the die that
# holds the spares. Signal wires are left out so that the cells show.
#
# Environment: LEFS, DEF, PNG.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
if {![llength $xs]} {
  puts "picture: no spare cells"
  exit 1
}
set margin [ord::microns_to_dbu 10.0]
set area [lmap value [list \
  [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin)}] \
  [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin)}] \
  [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin)}] \
  [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]] {ord::dbu_to_microns $value}]
puts "picture: [expr {[llength $xs] / 2}] spare cells within $area um"
puts "picture: [select -type Inst -name spare_g* -highlight 0] cells highlighted"

set options {}
foreach control {"Nets/Signal" "Nets/Clock" "Nets/Power" "Nets/Ground" "Misc/Instances/Pins" \
    "Misc/Instances/Blockages" "Tracks/Pref" "Tracks/Non Pref" "Instances/Physical/Fill cell"} {
  lappend options -display_option [list $control false]
}
lappend options -display_option [list "Misc/Instances/Names" true]
set span [expr {max([lindex $area 2] - [lindex $area 0], [lindex $area 3] - [lindex $area 1])}]
save_image -area $area -resolution [expr {$span / 1400.0}] {*}$options $::env(PNG)
