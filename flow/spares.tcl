# Spare cells for fixes in metal alone: groups of logic gates and two scan
# flops on a tie-low cell, created after global placement and before the
# clock tree and the scan chains.
#
# Each group holds the cells below in the level's first threshold flavour,
# all from the cells that the flow allows. The tie cell drives every spare
# gate input and the flops' D pins; gate outputs stay open. The flops take
# the clock of the registers around the group and scan_en on SE, and the
# chains take them like any other flop.
#
# Groups sit on a diamond lattice laid over the level's registers: a point
# of a lattice of pitch p lies within p (Manhattan) of every place, so each
# register has a group within p once every point near registers holds one.
# The pitch is the largest that gives the number of groups asked for, and no
# more than spare_pitch_limit. A group goes to the free place nearest its
# point, in three adjacent rows, outside macro halos, placement blockages,
# channels between macros, a band along the die's edges where the pins
# are, and the rows from the edge to the header and result port registers.
# Registers still farther than spare_reach_plan from a group, or from a spare
# flop of their own clock, get a group of their own, the farthest first.
#
# Spares and tie cells are LOCKED from creation, and the logic spares and
# tie cells dont_touch, so that no repair, legalization or fill moves or
# changes them. The flops are not dont_touch, since the clock tree builder
# stops at a dont_touch sink; their lock keeps them in place.
#
# Names are spare_g<group>_<index>: index 0 is the tie cell, 1 to 10 the
# gates, 11 and 12 the flops.

set spare_cells {
  0 tie_low TIELOx1
  1 inverter INVx1
  2 buffer BUFx2
  3 nand2 NAND2x1
  4 nor2 NOR2x1
  5 aoi21 AOI21x1
  6 oai21 OAI21x1
  7 xor2 XOR2x1
  8 xnor2 XNOR2x1
  9 and2 AND2x2
  10 or2 OR2x2
  11 flop SDFHx1
  12 flop SDFHx1
}

# The three rows of a group, 2.43 um wide, so that a group also fits the
# columns beside the macros
set spare_rows {{11 7 0} {12 8 1} {2 3 4 5 6 9 10}}

# Groups asked for: a share of the function cells at global placement,
# which routing grows by a tenth to a fifth, over the 13 cells of a group
set spare_share 0.0175

proc spare_group_count {function_cells} {
  global spare_share
  expr {int(round($spare_share * $function_cells / 13.0))}
}

set spare_pitch_limit 20.0
set spare_reach_plan 22.0
set spare_edge_band 3.0
set spare_channel_width 12.0
set spare_port_margin 3.0

proc spare_function {index} {
  global spare_cells
  foreach {number function base} $spare_cells {
    if {$number == $index} {
      return $function
    }
  }
  error "no spare cell $index"
}

proc spare_um {value} {
  ord::dbu_to_microns $value
}

proc spare_dbu {value} {
  ord::microns_to_dbu $value
}

proc spare_is_register {master} {
  regexp {^(SDFH|DFFHQN|DFFHQ)} [$master getName]
}

# The clock port behind a clock pin, through buffers and clock gates
proc spare_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        foreach input [[$other getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# The masters of a group, each checked against the cells that the flow bars
proc spare_masters {vt dont_use} {
  global spare_cells
  set db [ord::get_db]
  set masters {}
  foreach {index function base} $spare_cells {
    set name ${base}_ASAP7_75t_$vt
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      fail "spares: no cell $name"
    }
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        fail "spares: $name is one that the flow does not use"
      }
    }
    dict set masters $index $master
  }
  return $masters
}

# Free intervals of each row height, in database units: the rows less the
# fixed cells, the blockages and the keep-out boxes
proc spare_free_rows {keepouts} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing] [$box yMax]]
  }
  set obstacles $keepouts
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set free {}
  dict for {y segments} $rows {
    set top [lindex $segments 0 4]
    set intervals {}
    foreach segment $segments {
      lappend intervals [lrange $segment 0 1]
    }
    foreach obstacle $obstacles {
      lassign $obstacle x1 y1 x2 y2
      if {$y1 >= $top || $y2 <= $y} {
        continue
      }
      set cut {}
      foreach interval $intervals {
        lassign $interval a b
        if {$x2 <= $a || $x1 >= $b} {
          lappend cut $interval
          continue
        }
        if {$x1 > $a} {
          lappend cut [list $a $x1]
        }
        if {$x2 < $b} {
          lappend cut [list $x2 $b]
        }
      }
      set intervals $cut
    }
    set origin [lindex [lsort -integer -index 0 $segments] 0]
    dict set free $y [dict create intervals $intervals orient [lindex $segments 0 2] \
      site [lindex $segments 0 3] origin [lindex $origin 0] top $top]
  }
  return $free
}

# Intervals that two lists share
proc spare_intersect {first second} {
  set shared {}
  foreach a $first {
    foreach b $second {
      set low [expr {max([lindex $a 0], [lindex $b 0])}]
      set high [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$high > $low} {
        lappend shared [list $low $high]
      }
    }
  }
  return $shared
}

# The free place nearest to a point for a group of the given width in the
# given number of adjacent rows: {x lowest_row_y distance}, or {} if none
proc spare_find_place {free x y width rows} {
  set best {}
  set ys [lsort -integer [dict keys $free]]
  set order {}
  foreach row_y $ys {
    lappend order [list [expr {abs($row_y - $y)}] $row_y]
  }
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry dy row_y
    if {[llength $best] && $dy >= [lindex $best 2]} {
      break
    }
    set lower [dict get $free $row_y]
    set intervals [dict get $lower intervals]
    set next_y [dict get $lower top]
    set stacked 1
    for {set level 1} {$level < $rows} {incr level} {
      if {![dict exists $free $next_y]} {
        set stacked 0
        break
      }
      set row [dict get $free $next_y]
      set intervals [spare_intersect $intervals [dict get $row intervals]]
      set next_y [dict get $row top]
    }
    if {!$stacked} {
      continue
    }
    set site [dict get $lower site]
    set origin [dict get $lower origin]
    foreach interval $intervals {
      lassign $interval low high
      set start [expr {$origin + $site * (($low - $origin + $site - 1) / $site)}]
      set last [expr {$high - $width}]
      if {$last < $start} {
        continue
      }
      set want [expr {min(max($x - $width / 2, $start), $last)}]
      set want [expr {$origin + $site * (($want - $origin) / $site)}]
      if {$want < $start} {
        set want $start
      }
      set distance [expr {abs($want + $width / 2 - $x) + $dy}]
      if {![llength $best] || $distance < [lindex $best 2]} {
        set best [list $want $row_y $distance]
      }
    }
  }
  return $best
}

# Takes a placed group's box out of the free rows
proc spare_take {free_name box} {
  upvar $free_name free
  lassign $box x1 y1 x2 y2
  dict for {y row} $free {
    if {$y >= $y2 || [dict get $row top] <= $y1} {
      continue
    }
    set cut {}
    foreach interval [dict get $row intervals] {
      lassign $interval a b
      if {$x2 <= $a || $x1 >= $b} {
        lappend cut $interval
        continue
      }
      if {$x1 > $a} {
        lappend cut [list $a $x1]
      }
      if {$x2 < $b} {
        lappend cut [list $x2 $b]
      }
    }
    dict set free $y intervals $cut
  }
}

# Points of a diamond lattice of the given pitch (um) over the registers
# that have a register within the pitch
proc spare_lattice {registers pitch} {
  set xs [lmap register $registers {lindex $register 0}]
  set ys [lmap register $registers {lindex $register 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y1 [tcl::mathfunc::max {*}$ys]
  set columns [expr {int(ceil(($x1 - $x0) / $pitch))}]
  set rows [expr {int(ceil(($y1 - $y0) / $pitch))}]
  # Centre the lattice on the registers' box
  set cx [expr {$x0 + ($x1 - $x0 - $columns * $pitch) / 2.0}]
  set cy [expr {$y0 + ($y1 - $y0 - $rows * $pitch) / 2.0}]
  set points {}
  for {set j 0} {$j <= $rows} {incr j} {
    for {set i [expr {$j % 2}]} {$i <= $columns} {incr i 2} {
      set px [expr {$cx + $i * $pitch}]
      set py [expr {$cy + $j * $pitch}]
      foreach register $registers {
        lassign $register rx ry
        if {abs($rx - $px) + abs($ry - $py) <= $pitch} {
          lappend points [list $px $py]
          break
        }
      }
    }
  }
  return $points
}

# Manhattan distance in um from a register to the nearest of a list of points
proc spare_nearest {register points} {
  lassign $register rx ry
  set best Inf
  foreach point $points {
    lassign $point px py
    set distance [expr {abs($rx - $px) + abs($ry - $py)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Inserts the spare groups. Options:
#   groups    the number of groups that the lattice should give
#   clocks    the clock ports that spare flops may take
#   vt        threshold tag of the cells (R, L)
#   dont_use  the flow's barred cell patterns
#   keepouts  extra boxes {x1 y1 x2 y2} in um where no group goes
#   ports     registers (instance names) whose rows to the edge are kept clear
#   report    file for the group list and figures
proc insert_spares {args} {
  global spare_cells spare_rows spare_pitch_limit spare_reach_plan spare_edge_band spare_channel_width \
    spare_port_margin
  array set option {keepouts {} ports {}}
  array set option $args
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set masters [spare_masters $option(vt) $option(dont_use)]

  # Registers with their clock port, at their origins, in um
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![spare_is_register $master]} {
      continue
    }
    set clock [spare_clock_port [$inst findITerm CLK]]
    if {$clock ni $option(clocks)} {
      fail "spares: register [$inst getName] is on [expr {$clock eq {} ? {no clock port} : $clock}]"
    }
    lassign [$inst getLocation] x y
    lappend registers [list [spare_um $x] [spare_um $y] $clock]
  }
  if {![llength $registers]} {
    fail "spares: no registers"
  }

  # Keep-outs in database units: extra boxes, macro halos and channels, the
  # band along the edges, and the port registers' rows to the nearest edge
  set keepouts {}
  foreach box $option(keepouts) {
    lappend keepouts [lmap value $box {spare_dbu $value}]
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set halo [spare_dbu 1.08]
  set channel [spare_dbu $spare_channel_width]
  foreach macro $macros {
    lassign $macro x1 y1 x2 y2
    lappend keepouts [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
    foreach other $macros {
      lassign $other ox1 oy1 ox2 oy2
      set low [expr {max($y1, $oy1)}]
      set high [expr {min($y2, $oy2)}]
      if {$high > $low && $ox1 >= $x2 && $ox1 - $x2 <= $channel} {
        lappend keepouts [list $x2 $low $ox1 $high]
      }
      set low [expr {max($x1, $ox1)}]
      set high [expr {min($x2, $ox2)}]
      if {$high > $low && $oy1 >= $y2 && $oy1 - $y2 <= $channel} {
        lappend keepouts [list $low $y2 $high $oy1]
      }
    }
  }
  set band [spare_dbu $spare_edge_band]
  lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] dx1 dy1 dx2 dy2
  lappend keepouts [list $dx1 $dy1 [expr {$dx1 + $band}] $dy2] [list [expr {$dx2 - $band}] $dy1 $dx2 $dy2] \
    [list $dx1 $dy1 $dx2 [expr {$dy1 + $band}]] [list $dx1 [expr {$dy2 - $band}] $dx2 $dy2]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set margin [spare_dbu $spare_port_margin]
  set port_rows 0
  foreach name $option(ports) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "spares: no port register $name"
    }
    set box [$inst getBBox]
    set y1 [expr {[$box yMin] - $row_height}]
    set y2 [expr {[$box yMax] + $row_height}]
    if {[$box xMin] - $dx1 < $dx2 - [$box xMax]} {
      lappend keepouts [list $dx1 $y1 [expr {[$box xMax] + $margin}] $y2]
    } else {
      lappend keepouts [list [expr {[$box xMin] - $margin}] $y1 $dx2 $y2]
    }
    incr port_rows
  }
  set free [spare_free_rows $keepouts]

  # Group width: the widest of its rows
  set row_count [llength $spare_rows]
  set width 0
  foreach row $spare_rows {
    set sum 0
    foreach index $row {
      incr sum [[dict get $masters $index] getWidth]
    }
    set width [expr {max($width, $sum)}]
  }

  # The lattice pitch that gives about the groups asked for
  set low 2.0
  set high $spare_pitch_limit
  set points [spare_lattice $registers $high]
  if {[llength $points] < $option(groups)} {
    for {set step 0} {$step < 30} {incr step} {
      set pitch [expr {($low + $high) / 2}]
      set trial [spare_lattice $registers $pitch]
      if {[llength $trial] > $option(groups)} {
        set low $pitch
      } else {
        set high $pitch
        set points $trial
      }
    }
  }
  set pitch $high

  # Groups at the lattice points, then at the registers left too far
  set groups {}
  foreach point $points {
    lassign $point px py
    set place [spare_find_place $free [spare_dbu $px] [spare_dbu $py] $width $row_count]
    if {![llength $place]} {
      fail "spares: no room for a group near $px $py"
    }
    lassign $place x y
    spare_take free [list $x $y [expr {$x + $width}] [expr {$y + $row_count * $row_height}]]
    lappend groups [list $x $y lattice]
  }
  set group_points [lmap group $groups {list [spare_um [expr {[lindex $group 0] + $width / 2}]] [spare_um [lindex $group 1]]}]
  set added 0
  while 1 {
    set worst ""
    set worst_distance $spare_reach_plan
    foreach register $registers {
      set distance [spare_nearest $register $group_points]
      if {$distance > $worst_distance} {
        set worst $register
        set worst_distance $distance
      }
    }
    if {$worst eq ""} {
      break
    }
    lassign $worst rx ry
    set place [spare_find_place $free [spare_dbu $rx] [spare_dbu $ry] $width $row_count]
    if {![llength $place] || [spare_um [lindex $place 2]] > $spare_reach_plan} {
      fail "spares: no room for a group within $spare_reach_plan um of the register at $rx $ry"
    }
    lassign $place x y
    spare_take free [list $x $y [expr {$x + $width}] [expr {$y + $row_count * $row_height}]]
    lappend groups [list $x $y reach]
    lappend group_points [list [spare_um [expr {$x + $width / 2}]] [spare_um $y]]
    incr added
    if {$added > 200} {
      fail "spares: reach not met after 200 added groups"
    }
  }

  # The flops' clocks: those of the registers within reach of the group,
  # one flop each where two clocks meet, or else that of the nearest register
  set flop_clocks {}
  foreach point $group_points {
    set near {}
    set nearest ""
    set nearest_distance Inf
    foreach register $registers {
      set distance [spare_nearest $register [list $point]]
      set clock [lindex $register 2]
      if {$distance <= $spare_reach_plan && $clock ni $near} {
        lappend near $clock
      }
      if {$distance < $nearest_distance} {
        set nearest $clock
        set nearest_distance $distance
      }
    }
    set near [lsort $near]
    if {[llength $near] == 0} {
      set near [list $nearest]
    }
    lappend flop_clocks [list [lindex $near 0] [lindex $near end]]
  }

  # Registers without a spare flop of their clock within reach get a group
  # whose flops both take that clock
  while 1 {
    set worst ""
    set worst_distance $spare_reach_plan
    foreach register $registers {
      set clock [lindex $register 2]
      set clock_points {}
      foreach point $group_points clocks $flop_clocks {
        if {$clock in $clocks} {
          lappend clock_points $point
        }
      }
      set distance [spare_nearest $register $clock_points]
      if {$distance > $worst_distance} {
        set worst $register
        set worst_distance $distance
      }
    }
    if {$worst eq ""} {
      break
    }
    lassign $worst rx ry clock
    set place [spare_find_place $free [spare_dbu $rx] [spare_dbu $ry] $width $row_count]
    if {![llength $place] || [spare_um [lindex $place 2]] > $spare_reach_plan} {
      fail "spares: no room for a group within $spare_reach_plan um of the $clock register at $rx $ry"
    }
    lassign $place x y
    spare_take free [list $x $y [expr {$x + $width}] [expr {$y + $row_count * $row_height}]]
    lappend groups [list $x $y clock]
    lappend group_points [list [spare_um [expr {$x + $width / 2}]] [spare_um $y]]
    lappend flop_clocks [list $clock $clock]
    incr added
    if {$added > 200} {
      fail "spares: clock reach not met after 200 added groups"
    }
  }

  # Nets that the flops share with the level's own scan flops
  set scan_enable NULL
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set scan_enable [[$inst findITerm SE] getNet]
      break
    }
  }
  if {$scan_enable eq "NULL"} {
    fail "spares: no scan flop to take scan_en from"
  }
  set rows_by_y {}
  foreach row [$block getRows] {
    dict set rows_by_y [[$row getBBox] yMin] [$row getOrient]
  }

  # The cells, each LOCKED where it is created
  set report [open $option(report) w]
  set index_of_group 0
  set counts {}
  foreach group $groups clocks $flop_clocks {
    lassign $group gx gy kind
    set name spare_g$index_of_group
    set tie_net [odb::dbNet_create $block ${name}_lo]
    set flop 0
    set level 0
    foreach row $spare_rows {
      set x $gx
      set y [expr {$gy + $level * $row_height}]
      incr level
      foreach index $row {
        set master [dict get $masters $index]
        set inst [odb::dbInst_create $block $master ${name}_$index]
        $inst setOrient [dict get $rows_by_y $y]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        set function [spare_function $index]
        if {$function eq "tie_low"} {
          [$inst findITerm L] connect $tie_net
        } elseif {$function eq "flop"} {
          [$inst findITerm D] connect $tie_net
          [$inst findITerm SE] connect $scan_enable
          set clock [lindex $clocks $flop]
          [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
          incr flop
        } else {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie_net
            }
          }
        }
        if {$function ne "flop"} {
          $inst setDoNotTouch 1
        }
        dict incr counts $function
        set x [expr {$x + [$master getWidth]}]
      }
    }
    $tie_net setDoNotTouch 1
    puts $report [format "group %d %s at %.3f %.3f, flops on %s" $index_of_group $kind [spare_um $gx] [spare_um $gy] \
      [join $clocks { and }]]
    incr index_of_group
  }
  global_connect

  set lattice_groups [llength $points]
  puts $report [format "lattice pitch %.2f um, %d groups on the lattice, %d for reach, %d port registers' rows kept clear" \
    $pitch $lattice_groups $added $port_rows]
  puts $report "cells [join [lmap {function count} $counts {string cat $function " " $count}] {, }]"
  close $report
  puts [format "spares: %d groups (%d on a lattice of %.2f um, %d for reach), %d cells" \
    [llength $groups] $lattice_groups $pitch $added [tcl::mathop::+ {*}[dict values $counts]]]
  return [llength $groups]
}
