# Repair, detailed placement, reports and the abstract for the top

source flow/common.tcl
read_stage global
read_constraints
set_routing_layers -signal M2-M6 -clock M2-M6

# The fan-out limit is the flow's own, so that scan_en and the other wide
# nets get trees; sign-off holds the design to Liberty's limits only.
set_max_fanout 24 [current_design]

# A buffer for each output that shares its net with logic or is driven by
# anything but a buffer or an inverter. The scan chains are stitched after the ports are
# buffered, so a chain that ends on a register whose output also feeds
# logic leaves its scan_out on that net, and one that ends on a spare flop
# leaves it on the flop's output alone.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 1} {
    continue
  }
  set drivers [$net getITerms]
  set driver [[[lindex $drivers 0] getInst] getMaster]
  if {[llength $drivers] == 1 && [regexp {^(BUF|INV)} [$driver getName]]} {
    continue
  }
  set name [regsub -all {[][]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
  set port_net [odb::dbNet_create $block port_net_$name]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]
  $buffer setPlacementStatus PLACED
  incr added
}
puts "output buffers added: $added"

# Port buffers go next to their pins before repair. Global placement had
# left some output buffers of the ECMP feedthrough 75 um from their pins,
# where the column by the east edge was full.
set die [$block getDieArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(([$box xMin] + [$box xMax]) / 2, [$die xMax] - [$master getWidth])}]
  set y [expr {min(([$box yMin] + [$box yMax]) / 2, [$die yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "port buffers moved to their pins: $moved"
detailed_placement

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
estimate_parasitics -placement

set out $build/place
file mkdir $out
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout input_pin} > $out/paths.txt
report_worst_slack -max > $out/slack.txt
report_tns >> $out/slack.txt
report_worst_slack -min >> $out/slack.txt

# The worst setup paths of each kind, a line each: slack, start, end, logic levels
proc path_line {path_end} {
  set ends {}
  foreach pin [list [$path_end startpoint] [$path_end endpoint]] {
    if {![$pin is_top_level_port]} {
      lappend ends [get_full_name [$pin instance]]
    }
  }
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [get_full_name [$pin instance]]
    if {$cell ni $cells && $cell ni $ends} {
      lappend cells $cell
    }
  }
  format "%8.1f ps  %s -> %s  %d levels" [expr {[$path_end slack] * 1e12}] \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]] [llength $cells]
}

set registers [all_registers]
set kinds [list \
  "port to register" [list -from [all_inputs] -to $registers] \
  "register to register" [list -from $registers -to $registers] \
  "register to port" [list -from $registers -to [all_outputs]] \
  "port to port" [list -from [all_inputs] -to [all_outputs]]]
set report [open $out/worst.txt w]
foreach {kind range} $kinds {
  puts $report $kind
  foreach path_end [find_timing_paths -path_delay max -group_path_count 3 -sort_by_slack {*}$range] {
    puts $report [path_line $path_end]
  }
}
close $report
report_design_area > $out/area.txt
report_cell_usage -verbose > $out/cells.txt

# Threshold mix
set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
  dict incr counts $vt
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set report [open $out/vt.txt w]
dict for {vt count} $counts {
  puts $report [format "%-3s %6d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $report
if {[dict exists $counts SL] && [dict get $counts SL] > 0.25 * $total} {
  fail "SLVT is over a quarter of the cells"
}

write_stage place
write_def $out/place.def
write_verilog $out/netlist.v
write_abstract_lef -bloat_occupied_layers $out/abstract.lef
