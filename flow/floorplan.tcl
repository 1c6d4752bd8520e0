# Outline, macros, taps and pins

source flow/common.tcl
source flow/pins.tcl

read_kit
read_verilog $build/synth/netlist.v
link_design $design
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Cell and macro area, with each flop counted as the scan flop it becomes
set cell_area 0.0
set macro_area 0.0
set scan_growth [expr {[master_area [$db findMaster SDFHx1_ASAP7_75t_R]] - [master_area [$db findMaster DFFHQNx1_ASAP7_75t_R]]}]
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
set cell_area [expr {$cell_area + $flops * $scan_growth}]

# Width from the starting utilization at the height the top needs. Taps come
# in at two end caps a row and one tap every tap_distance.
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_area [master_area [$db findMaster $tap_master]]
set height [expr {$core_rows * 0.27}]
set width [expr {($cell_area + $macro_area) / $utilization / $height}]
for {set pass 0} {$pass < 3} {incr pass} {
  set taps [expr {$core_rows * (2 + ceil($width / $tap_distance))}]
  set width [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization / $height}]
}
set width [expr {0.432 * ceil($width / 0.432)}]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Macros, then taps around them; row pieces too short for a tap are dropped
place_level_macros $width
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins on the edges the interface specification gives
place_level_pins $width

set tap_area_placed 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set tap_area_placed [expr {$tap_area_placed + $tap_area}]
  }
}
file mkdir $build/floorplan
set report [open $build/floorplan/floorplan.txt w]
puts $report [format "die %.3f x %.3f um" $width $height]
puts $report [format "cells %.1f um2 (%d flops counted as scan flops), macros %.1f um2, taps %.1f um2" $cell_area $flops $macro_area $tap_area_placed]
puts $report [format "utilization %.1f%%" [expr {100 * ($cell_area + $macro_area + $tap_area_placed) / ($width * $height)}]]
close $report

write_stage floorplan
