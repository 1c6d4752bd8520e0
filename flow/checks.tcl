# Checks on a layout stage: constraints, macro placement and supply pins

source flow/common.tcl
set stage $::env(STAGE)
read_stage $stage

puts "SDC-BEGIN"
read_constraints
puts "SDC-END"

set block [ord::get_db_block]
set problems 0
proc problem {text} {
  global problems
  puts "FLOW-FAIL: $text"
  incr problems
}

# Every endpoint and port constrained
set setup_report $build/$stage/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops > $setup_report
set channel [open $setup_report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  problem "check_setup: [lindex [split $findings \n] 0]"
}

# Macros: placed and fixed, inside the core, on the grid, apart, off the rows
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [macro_instances]
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    problem "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    problem "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    problem "macro $name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      problem "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name $box]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
        [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
      problem "macro $name lies on row [$row getName]"
      break
    }
  }
}
if {![llength $macros]} {
  problem "no macros found"
}

# Supply pins: each on a net of its kind, and each net in one piece
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      problem "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $kind} {
      problem "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $kind net"
    }
  }
}
# Before legalization the cells sit off their rails, so only the grid and
# the macros are checked then
set grid_options [expr {$stage eq "place" ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options -error_file $build/$stage/$net.grid.rpt} message]} {
    problem "grid $net: $message"
  }
}

if {$problems} {
  puts "FLOW-FAIL: $problems problems"
  exit 1
}
puts "checked [llength $macros] macros, $supply_pins supply pins, constraints clean"
