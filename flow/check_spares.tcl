# Spare cells of one level, read from its placed or routed database: the
# spare items of the floorplan and scan target check. Prints a TARGET line
# per item and a RESULT line, writes the level's spare table, and exits 1
# unless every item passes. The database is read as the layout flow wrote it,
# since only the database holds the lock status and dont_touch.
#
# Environment: LEVEL (usid_pipe, usid_ecmp or usid_top), SPARE_DB (the
# database), SPARE_STAGE (place or route), SPARE_TABLE (the table to write).

source flow/spares.tcl

set failed 0
proc result {item measured limit ok} {
  global level failed
  set verdict [expr {$ok eq "info" ? "INFO" : ($ok ? "PASS" : "FAIL")}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts "TARGET $level $item $measured $limit $verdict"
}

proc note {text} {
  puts "  $::level $text"
}

proc um {value} {
  ord::dbu_to_microns $value
}

proc area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

proc is_spare {inst} {
  regexp {^spare_g(\d+)_(\d+)$} [$inst getName]
}

# Buffers and inverters, which repairs put on scan and enable nets
proc is_buffer {master} {
  regexp {^(BUF|HB|INV)} [$master getName]
}

# The pins and ports that a net reaches through buffers and inverters
proc reached {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

# The input port behind a net, through buffers and an even number of
# inverters, or ""
proc port_behind {net} {
  set inversions 0
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inversions % 2 ? "" : [$bterm getName]}]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [[$iterm getInst] getMaster]]} {
        if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
          incr inversions
        }
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

if {![info exists ::env(LEVEL)] || ![info exists ::env(SPARE_DB)]} {
  puts "RESULT - ERROR LEVEL and SPARE_DB must be set"
  exit 1
}
set level $::env(LEVEL)
set clocks [dict get {usid_pipe clk_core usid_ecmp clk_core usid_top {clk_core clk_ahb}} $level]

if {[catch {
  if {![file exists $::env(SPARE_DB)]} {
    error "missing $::env(SPARE_DB)"
  }
  read_db $::env(SPARE_DB)
  set block [ord::get_db_block]
  set die [$block getDieArea]

  # The plan's cells of a group, by index
  set plan {}
  foreach {index function base} $spare_cells {
    dict set plan $index [list $function ${base}_ASAP7_75t_R]
  }

  # Instances by kind
  set spares {}
  set groups {}
  set registers {}
  set function_cells 0
  set function_area 0.0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {[regexp {^spare_g(\d+)_(\d+)$} [$inst getName] -> group index]} {
      lappend spares $inst
      dict lappend groups $group [list $index $inst]
      set spare_area [expr {$spare_area + [area $master]}]
      continue
    }
    if {[string match spare* [$inst getName]]} {
      error "[$inst getName] is not named spare_g<group>_<index>"
    }
    incr function_cells
    set function_area [expr {$function_area + [area $master]}]
    if {[spare_is_register $master]} {
      lappend registers $inst
    }
  }
  if {!$function_cells || ![llength $registers]} {
    error "$::env(SPARE_DB) holds no function cells or registers"
  }

  # Count and share
  # The share is the plan's after routing, which grows the function cells
  # by a tenth to a fifth: a placed database shows it for information only
  set routed [expr {![info exists ::env(SPARE_STAGE)] || $::env(SPARE_STAGE) ne "place"}]
  set count [llength $spares]
  set share [expr {100.0 * $count / $function_cells}]
  result spare_share [format "%.2f%%" $share] [expr {$routed ? "1.00-2.00%" : "1.00-2.00%_after_routing"}] \
    [expr {$routed ? $share >= 1.0 && $share <= 2.0 : "info"}]
  set area_share [expr {100.0 * $spare_area / $function_area}]
  result spare_area [format "%.2f%%" $area_share] [expr {$routed ? "1.00-2.00%" : "1.00-2.00%_after_routing"}] \
    [expr {$routed ? $area_share >= 1.0 && $area_share <= 2.0 : "info"}]
  note [format "%d groups, %d spare cells beside %d function cells; %.1f um2 beside %.1f um2" \
    [dict size $groups] $count $function_cells $spare_area $function_area]

  # Group contents: every cell of the plan once, of the plan's cell
  set bad_groups {}
  set flops {}
  set logic {}
  set ties {}
  dict for {group members} $groups {
    set indexes [lsort -integer [lmap member $members {lindex $member 0}]]
    set ok [expr {$indexes eq [lsort -integer [dict keys $plan]]}]
    foreach member $members {
      lassign $member index inst
      if {![dict exists $plan $index]} {
        set ok 0
        continue
      }
      lassign [dict get $plan $index] function cell
      if {[[$inst getMaster] getName] ne $cell} {
        set ok 0
      }
      switch $function {
        flop {lappend flops [list $group $inst]}
        tie_low {lappend ties [list $group $inst]}
        default {lappend logic [list $group $inst]}
      }
    }
    if {!$ok} {
      lappend bad_groups $group
    }
  }
  result spare_groups "[expr {[dict size $groups] - [llength $bad_groups]}]/[dict size $groups]" all \
    [expr {[dict size $groups] > 0 && ![llength $bad_groups]}]
  if {[llength $bad_groups]} {
    note "groups off the plan: [join [lrange $bad_groups 0 9] {, }]"
  }
  set flop_share [expr {[llength $flops] / double($count - [llength $ties])}]
  result spare_flop_share [format "1/%.1f" [expr {1.0 / max($flop_share, 1e-9)}]] 1/5-1/8 \
    [expr {$flop_share >= 1.0 / 8 && $flop_share <= 1.0 / 5}]

  # Clocks: each register's and each spare flop's clock port
  set register_points {}
  foreach inst $registers {
    set clock [spare_clock_port [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    lappend register_points [list [um $x] [um $y] $clock [$inst getName]]
  }
  set flop_points {}
  set flop_clock {}
  set bad_clocks 0
  foreach entry $flops {
    set inst [lindex $entry 1]
    set clock [spare_clock_port [$inst findITerm CLK]]
    if {$clock ni $clocks} {
      incr bad_clocks
      note "[$inst getName] is clocked from [expr {$clock eq {} ? {no port} : $clock}]"
    }
    dict set flop_clock [$inst getName] $clock
    lassign [$inst getLocation] x y
    dict lappend flop_points $clock [list [um $x] [um $y]]
  }
  result spare_flop_clocks "$bad_clocks off" "0 off [join $clocks /]" [expr {$bad_clocks == 0}]

  # Reach from every register, at the cells' origins
  set spare_points [lmap inst $spares {lmap value [$inst getLocation] {um $value}}]
  set worst 0.0
  set worst_name ""
  set worst_flop 0.0
  set worst_flop_name ""
  set unclocked 0
  foreach register $register_points {
    lassign $register x y clock name
    set distance [spare_nearest [list $x $y] $spare_points]
    if {$distance > $worst} {
      set worst $distance
      set worst_name $name
    }
    if {![dict exists $flop_points $clock]} {
      incr unclocked
      set worst_flop Inf
      set worst_flop_name $name
      continue
    }
    set distance [spare_nearest [list $x $y] [dict get $flop_points $clock]]
    if {$distance > $worst_flop} {
      set worst_flop $distance
      set worst_flop_name $name
    }
  }
  result spare_reach_logic [format "%.1fum" $worst] <=25.0um [expr {$worst <= 25.0}]
  note "farthest register from a spare: $worst_name"
  result spare_reach_flop [format "%.1fum" $worst_flop] <=25.0um [expr {$worst_flop <= 25.0}]
  note "farthest register from a spare flop of its clock: $worst_flop_name"
  foreach clock $clocks {
    set count_clock [llength [expr {[dict exists $flop_points $clock] ? [dict get $flop_points $clock] : {}}]]
    set on_clock [llength [lsearch -all -index 2 $register_points $clock]]
    note "$clock: $on_clock registers, $count_clock spare flops"
  }

  # Inputs on the group's tie cell, and the flops' scan pins
  set tie_of {}
  foreach entry $ties {
    lassign $entry group inst
    dict set tie_of $group [[$inst findITerm L] getNet]
  }
  set bad_inputs 0
  foreach entry [concat $logic $flops] {
    lassign $entry group inst
    set tie [expr {[dict exists $tie_of $group] ? [dict get $tie_of $group] : "NULL"}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[string match SDFH* [[$inst getMaster] getName]] && $pin in {CLK SE SI}} {
        if {$pin eq "SE" && [port_behind $net] ne "scan_en"} {
          incr bad_inputs
          note "[$inst getName]/SE is not on scan_en"
        }
        continue
      }
      if {$tie eq "NULL" || $net ne $tie} {
        incr bad_inputs
        note "[$inst getName]/$pin is not on its group's tie cell"
      }
    }
  }
  set bad_ties 0
  foreach entry $ties {
    set net [[[lindex $entry 1] findITerm L] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_spare [$iterm getInst]]} {
        incr bad_ties
        note "[[lindex $entry 1] getName] feeds [[$iterm getInst] getName]"
      }
    }
    if {[llength [$net getBTerms]]} {
      incr bad_ties
    }
  }
  result spare_inputs_tied "[expr {$bad_inputs + $bad_ties}] off" "0 off" [expr {$bad_inputs + $bad_ties == 0}]

  # No spare gate output loaded
  set loaded 0
  foreach entry $logic {
    set inst [lindex $entry 1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        incr loaded
        note "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
      }
    }
  }
  result spare_outputs_open "$loaded loaded" "0 loaded" [expr {$loaded == 0}]

  # Scan: each spare flop's output reaches the next scan input alone, and
  # every spare flop lies in a chain from a scan_in port to a scan_out port
  set bad_outputs 0
  foreach entry $flops {
    set inst [lindex $entry 1]
    set ends [reached [[$inst findITerm QN] getNet]]
    set ok [expr {[llength $ends] == 1}]
    if {$ok} {
      lassign [lindex $ends 0] kind end
      if {$kind eq "pin"} {
        set ok [expr {[[$end getMTerm] getName] eq "SI"}]
      } else {
        set ok [string match scan_out* $end]
      }
    }
    if {!$ok} {
      incr bad_outputs
      note "[$inst getName]/QN reaches [llength $ends] loads, not one scan input"
    }
  }
  result spare_flop_outputs "$bad_outputs off" "0 off" [expr {$bad_outputs == 0}]

  set in_chain {}
  set longest 0
  set chains 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set closed 0
    for {set step 0} {$step < 5000} {incr step} {
      set ends {}
      foreach end [reached $net] {
        lassign $end kind object
        if {$kind eq "port" ? [string match scan_out* $object] : [[$object getMTerm] getName] eq "SI"} {
          lappend ends $end
        }
      }
      if {[llength $ends] != 1} {
        break
      }
      lassign [lindex $ends 0] kind end
      if {$kind eq "port"} {
        set closed [string match scan_out* $end]
        break
      }
      if {[[$end getMTerm] getName] ne "SI"} {
        break
      }
      set inst [$end getInst]
      if {[is_spare $inst]} {
        dict set in_chain [$inst getName] [$bterm getName]
      }
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    if {$closed && $length > 0} {
      incr chains
      set longest [expr {max($longest, $length)}]
    }
  }
  set outside [expr {[llength $flops] - [dict size $in_chain]}]
  result spare_flop_chains "$outside outside" "0 outside" [expr {$outside == 0 && [llength $flops] > 0}]
  result spare_chain_length $longest <=600 [expr {$longest > 0 && $longest <= 600}]
  note "$chains chains of the level's own flops traced, the longest $longest flops"

  # Lock and dont_touch
  set unlocked 0
  foreach inst $spares {
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      incr unlocked
      note "[$inst getName] is [$inst getPlacementStatus]"
    }
  }
  result spare_lock "$unlocked unlocked" "0 unlocked" [expr {$unlocked == 0}]
  set wrong_touch 0
  foreach entry [concat $logic $ties] {
    if {![[lindex $entry 1] isDoNotTouch]} {
      incr wrong_touch
      note "[[lindex $entry 1] getName] is not dont_touch"
    }
  }
  foreach entry $flops {
    if {[[lindex $entry 1] isDoNotTouch]} {
      incr wrong_touch
      note "[[lindex $entry 1] getName] is dont_touch, which the tree builder stops at"
    }
  }
  result spare_dont_touch "$wrong_touch off" "0 off" [expr {$wrong_touch == 0}]

  # Placement: inside the die less the edge band, off macro halos and blockages
  set band [ord::microns_to_dbu $spare_edge_band]
  set halo [ord::microns_to_dbu 1.08]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set misplaced 0
  foreach inst $spares {
    set box [$inst getBBox]
    set ok [expr {[$box xMin] >= [$die xMin] + $band && [$box xMax] <= [$die xMax] - $band &&
                  [$box yMin] >= [$die yMin] + $band && [$box yMax] <= [$die yMax] - $band}]
    foreach other $boxes {
      lassign $other x1 y1 x2 y2
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        set ok 0
      }
    }
    if {!$ok} {
      incr misplaced
      note "[$inst getName] lies in the edge band, a macro halo or a blockage"
    }
  }
  result spare_placement "$misplaced off" "0 off" [expr {$misplaced == 0}]

  # The table for ECO scripts and chip integration
  if {[info exists ::env(SPARE_TABLE)]} {
    set table [open $::env(SPARE_TABLE) w]
    puts $table "# Spare cells of $level, generated by flow/check_spares.tcl from [file tail $::env(SPARE_DB)] (make TARGET_STAGE=route check-targets, then make spare-tables)"
    puts $table "group,index,name,x_um,y_um,cell,function,clock"
    foreach group [lsort -integer [dict keys $groups]] {
      foreach member [lsort -integer -index 0 [dict get $groups $group]] {
        lassign $member index inst
        lassign [$inst getLocation] x y
        set function [expr {[dict exists $plan $index] ? [lindex [dict get $plan $index] 0] : "unknown"}]
        set clock [expr {[dict exists $flop_clock [$inst getName]] ? [dict get $flop_clock [$inst getName]] : ""}]
        puts $table [format "%d,%d,%s,%.3f,%.3f,%s,%s,%s" $group $index [$inst getName] [um $x] [um $y] \
          [[$inst getMaster] getName] $function $clock]
      }
    }
    close $table
  }
} message]} {
  puts "RESULT $level ERROR $message"
  exit 1
}

puts "RESULT $level [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
