# Floorplan and scan targets of one placed level, read from its DEF

source flow/targets.tcl

set failures 0
set items 0
set notes {}

proc result {item measured limit ok} {
  global level failures items
  if {$ok eq "info"} {
    set verdict INFO
  } elseif {$ok} {
    incr items
    set verdict PASS
  } else {
    incr items
    set verdict FAIL
    incr failures
  }
  puts "TARGET $level $item $measured $limit $verdict"
}

# Details go to stderr, a few per item
proc note {item text} {
  global notes level
  dict incr notes $item
  if {[dict get $notes $item] <= 5} {
    puts stderr "  $level $item: $text"
  }
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc is_flop {master} {
  regexp {^(ASYNC_)?S?DF} [$master getName]
}

proc is_repeater {master} {
  regexp {^(BUF|INV|HB)} [$master getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan inputs, output ports and partition pins that a net reaches through repeaters
proc scan_sinks {start} {
  set flops {}
  set ports {}
  set partitions {}
  set pending [list $start]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend partitions [$inst getName]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[is_repeater $master]} {
        lappend pending [output_net $inst]
      }
    }
  }
  list $flops $ports $partitions
}

# The clock port behind a flop, through buffers and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set clock [$driver findITerm CLK]
    if {$clock eq "NULL"} {
      set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $inputs] != 1} {
        break
      }
      set clock [lindex $inputs 0]
    }
    set net [$clock getNet]
  }
  return ""
}

# Instance names of a module in the RTL, as a pattern for its flops' register
proc module_flops {module register} {
  set names {}
  foreach file [lsort [glob rtl/*.sv]] {
    regsub -all {//[^\n]*} [read_text $file] {} text
    set pattern "\\m$module\\s*(?:#\\s*\\((?:\[^()\]|\\(\[^()\]*\\))*\\)\\s*)?(\\w+)\\s*\\("
    foreach {match name} [regexp -all -inline $pattern $text] {
      lappend names $name
    }
  }
  if {![llength $names]} {
    return {}
  }
  return "(?:^|\\.)(?:[join [lsort -unique $names] |])\\.${register}(?:\\W|$)"
}

proc matches {pattern name} {
  expr {$pattern ne "" && [regexp $pattern $name]}
}

proc layer_range_top {text} {
  if {![regexp {^M\d+-(M\d+)$} $text -> top]} {
    error "layer range $text not understood"
  }
  return $top
}

if {![info exists ::env(LEVEL)]} {
  puts "RESULT - ERROR LEVEL is not set"
  exit 1
}
set level $::env(LEVEL)
if {[catch {
  if {![dict exists $target_levels $level]} {
    error "no targets for level $level"
  }
  set targets [dict merge $target_common [dict get $target_levels $level]]

  # The self-test points the check at damaged copies
  set def [dict get $targets def]
  if {[info exists ::env(TARGET_DEF)] && $::env(TARGET_DEF) ne ""} {
    set def $::env(TARGET_DEF)
  }
  set routing_scripts [dict get $targets routing_scripts]
  if {[info exists ::env(TARGET_ROUTING_SCRIPTS)] && $::env(TARGET_ROUTING_SCRIPTS) ne ""} {
    set routing_scripts $::env(TARGET_ROUTING_SCRIPTS)
  }
  set partition [expr {$level ne "usid_top"}]

  # Partitions take their settings from common.tcl, the top from its floorplan script
  if {$partition} {
    set ::env(DESIGN) $level
    source flow/common.tcl
    proc fail {message} {
      error $message
    }
    set halo_x $macro_halo
    set halo_y $macro_halo
    set views {}
    foreach master $macro_masters {
      lappend views $platform/lef/$master.lef
    }
  } else {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set floorplan_text [read_text [dict get $targets floorplan_script]]
    if {![regexp -line {^set halo_x ([0-9.]+)$} $floorplan_text -> halo_x] ||
        ![regexp -line {^set halo_y ([0-9.]+)$} $floorplan_text -> halo_y]} {
      error "no partition halo in [dict get $targets floorplan_script]"
    }
    set views [dict get $targets views]
  }

  # Kit, macro views and the placed level
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach view $views {
    if {![file exists $view]} {
      error "missing view $view"
    }
    read_lef $view
  }
  if {![file exists $def]} {
    error "missing $def"
  }
  read_def $def

  set db [ord::get_db]
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [box_list [$block getDieArea]]
  lassign $die die_x1 die_y1 die_x2 die_y2
  set die_area [expr {[um [expr {$die_x2 - $die_x1}]] * [um [expr {$die_y2 - $die_y1}]]}]

  # Instances by kind
  set macros {}
  set cells {}
  set cell_boxes {}
  set flops {}
  set placed_area 0.0
  set logic_count 0
  set slvt_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [area $master]}]
    if {[$master isBlock]} {
      lappend macros $inst
      continue
    }
    set tap [string match TAPCELL* [$master getName]]
    lappend cells $inst
    lappend cell_boxes [list {*}[box_list [$inst getBBox]] $tap]
    if {[is_flop $master]} {
      lappend flops $inst
    }
    if {!$tap} {
      incr logic_count
      if {[regexp {_ASAP7_75t_SL$} [$master getName]]} {
        incr slvt_count
      }
    }
  }
  if {!$logic_count} {
    error "$def holds no cells"
  }

  # Utilization at the floorplan: cells of the synthesized netlist with every
  # flop as its scan twin, the taps and the macros, over the core (the die)
  if {$partition} {
    set netlist_area 0.0
    set netlist_cells 0
    foreach line [split [read_text [dict get $targets netlist]] \n] {
      if {![regexp {^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(} $line -> name]} {
        continue
      }
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        continue
      }
      if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
      }
      set netlist_area [expr {$netlist_area + [area $master]}]
      incr netlist_cells
    }
    if {!$netlist_cells} {
      error "no cells read from [dict get $targets netlist]"
    }
    set tap_area 0.0
    foreach inst $cells {
      if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        set tap_area [expr {$tap_area + [area [$inst getMaster]]}]
      }
    }
    set utilization [expr {100.0 * ($netlist_area + $tap_area) / $die_area}]
    lassign [dict get $targets utilization] goal margin
    result utilization_floorplan [format %.1f%% $utilization] [format %.1f-%.1f%% [expr {$goal - $margin}] [expr {$goal + $margin}]] \
      [expr {abs($utilization - $goal) <= $margin}]
  }
  result utilization_placed [format %.1f%% [expr {100.0 * $placed_area / $die_area}]] - info

  # Top outline, channels and partitions
  if {!$partition} {
    set width [um [expr {$die_x2 - $die_x1}]]
    set height [um [expr {$die_y2 - $die_y1}]]
    set aspect [expr {max($width, $height) / min($width, $height)}]
    result aspect [format %.3f $aspect] <=[dict get $targets aspect] [expr {$aspect <= [dict get $targets aspect]}]

    # From each partition side to the nearest partition that faces it, or else to the die edge
    set widest 0.0
    set narrowest Inf
    set open_gap 0.0
    foreach inst $macros {
      lassign [box_list [$inst getBBox]] x1 y1 x2 y2
      foreach side {west east south north} {
        switch $side {
          west {set gap [expr {$x1 - $die_x1}]}
          east {set gap [expr {$die_x2 - $x2}]}
          south {set gap [expr {$y1 - $die_y1}]}
          north {set gap [expr {$die_y2 - $y2}]}
        }
        set facing edge
        foreach other $macros {
          if {$other eq $inst} {
            continue
          }
          lassign [box_list [$other getBBox]] ox1 oy1 ox2 oy2
          set across_y [expr {$oy1 < $y2 && $y1 < $oy2}]
          set across_x [expr {$ox1 < $x2 && $x1 < $ox2}]
          set distance ""
          switch $side {
            west {if {$across_y && $ox1 < $x1} {set distance [expr {$x1 - $ox2}]}}
            east {if {$across_y && $ox2 > $x2} {set distance [expr {$ox1 - $x2}]}}
            south {if {$across_x && $oy1 < $y1} {set distance [expr {$y1 - $oy2}]}}
            north {if {$across_x && $oy2 > $y2} {set distance [expr {$oy1 - $y2}]}}
          }
          if {$distance ne "" && $distance < $gap} {
            set gap $distance
            set facing [$other getName]
          }
        }
        set gap [um $gap]
        if {$facing eq "edge" && $side in $target_open_sides} {
          set open_gap [expr {max($open_gap, $gap)}]
          continue
        }
        if {$gap > [dict get $targets channel] || $gap < 0} {
          note channel "[format %.3f $gap] um from the $side side of [$inst getName] to $facing"
        }
        set widest [expr {max($widest, $gap)}]
        set narrowest [expr {min($narrowest, $gap)}]
      }
    }
    result channel [format %.3fum $widest] <=[dict get $targets channel]um \
      [expr {$widest <= [dict get $targets channel] && $narrowest >= 0}]
    result north_strip [format %.3fum $open_gap] - info

    set pipe_masters {}
    set pipe_problems 0
    foreach name [dict get $targets pipes] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        note partitions "no instance $name"
        incr pipe_problems
        continue
      }
      dict set pipe_masters [[$inst getMaster] getName] 1
      if {[$inst getOrient] ne "R0"} {
        note partitions "$name is [$inst getOrient]"
        incr pipe_problems
      }
    }
    if {[dict size $pipe_masters] > 1} {
      note partitions "pipe masters [dict keys $pipe_masters]"
      incr pipe_problems
    }
    result partitions $pipe_problems 0 [expr {$pipe_problems == 0}]
  }

  # Keep-outs round the macros
  set intruders 0
  foreach inst $macros {
    lassign [box_list [$inst getBBox]] x1 y1 x2 y2
    set halo [list [expr {$x1 - round($halo_x * $dbu)}] [expr {$y1 - round($halo_y * $dbu)}] \
      [expr {$x2 + round($halo_x * $dbu)}] [expr {$y2 + round($halo_y * $dbu)}]]
    foreach box $cell_boxes cell $cells {
      if {[overlaps [lrange $box 0 3] $halo]} {
        note keepout "[$cell getName] inside the halo of [$inst getName]"
        incr intruders
      }
    }
  }
  result keepout $intruders 0 [expr {$intruders == 0}]

  # Pin edges and layers
  set misplaced 0
  set top_layer [$tech findLayer [dict get $targets top_layer]]
  set highest ""
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set expected ""
    foreach {pattern edge} [dict get $targets pin_edges] {
      if {[string match $pattern $name]} {
        set expected $edge
        break
      }
    }
    set edges {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lassign [box_list $box] x1 y1 x2 y2
        set edge none
        if {$x1 <= $die_x1} {
          set edge west
        } elseif {$x2 >= $die_x2} {
          set edge east
        } elseif {$y1 <= $die_y1} {
          set edge south
        } elseif {$y2 >= $die_y2} {
          set edge north
        }
        lappend edges $edge
        set layer [$box getTechLayer]
        if {$highest eq "" || [$layer getRoutingLevel] > [$highest getRoutingLevel]} {
          set highest $layer
        }
        if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
          note pin_layer "$name on [$layer getName]"
        }
      }
    }
    if {$expected eq ""} {
      note pin_sides "$name has no edge in the interface specification"
      incr misplaced
    } elseif {![llength $edges] || [lsort -unique $edges] ne $expected} {
      note pin_sides "$name on [lsort -unique $edges], not $expected"
      incr misplaced
    }
  }
  result pin_sides $misplaced 0 [expr {$misplaced == 0}]

  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
          }
          if {$highest eq "" || [$layer getRoutingLevel] > [$highest getRoutingLevel]} {
            set highest $layer
          }
          if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
            note pin_layer "[$inst getName]/[[$iterm getMTerm] getName] on [$layer getName]"
          }
        }
      }
    }
  }
  if {$highest eq ""} {
    error "no signal pins found"
  }
  result pin_layer [$highest getName] <=[$top_layer getName] \
    [expr {[$highest getRoutingLevel] <= [$top_layer getRoutingLevel]}]

  # Top routing layer that the flow settings give
  set setting_layers {}
  foreach script $routing_scripts {
    foreach {match options} [regexp -all -inline -line {^\s*set_routing_layers\s+(.*)$} [read_text $script]] {
      foreach kind {signal clock} {
        if {![regexp -- "-$kind\\s+(\\S+)" $options -> range]} {
          error "no -$kind range in $script"
        }
        lappend setting_layers [layer_range_top $range]
      }
    }
  }
  if {![llength $setting_layers]} {
    error "no set_routing_layers in $routing_scripts"
  }
  set setting_layers [lsort -unique $setting_layers]
  result routing_layer [join $setting_layers ,] [$top_layer getName] [expr {$setting_layers eq [$top_layer getName]}]

  # Macro orientation as the flow settings place the macros
  set wrong 0
  if {$partition} {
    set planned {}
    proc place_macro {args} {
      global planned
      set name [lindex $args [expr {[lsearch -exact $args -macro_name] + 1}]]
      set orient [lindex $args [expr {[lsearch -exact $args -orientation] + 1}]]
      dict set planned $name $orient
    }
    place_level_macros [um [expr {$die_x2 - $die_x1}]]
  } else {
    set orients [lsort -unique [regexp -all -inline {\-orientation\s+\w+} $floorplan_text]]
    if {[llength $orients] != 1} {
      error "partition orientation in [dict get $targets floorplan_script] not understood"
    }
    set planned {}
    foreach inst $macros {
      dict set planned [$inst getName] [lindex $orients 0 1]
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    if {![dict exists $planned $name]} {
      note macro_orientation "$name is not placed by the flow settings"
      incr wrong
    } elseif {[$inst getOrient] ne [dict get $planned $name]} {
      note macro_orientation "$name is [$inst getOrient], settings say [dict get $planned $name]"
      incr wrong
    }
  }
  if {![llength $macros]} {
    error "no macros in $def"
  }
  result macro_orientation $wrong 0 [expr {$wrong == 0}]

  # Each macro's pin edge faces rows that hold logic, up to the next macro or the die edge
  if {$partition} {
    set blind 0
    foreach inst $macros {
      lassign [box_list [$inst getBBox]] x1 y1 x2 y2
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          lappend pins [box_list [$iterm getBBox]]
        }
      }
      set px1 [tcl::mathfunc::min {*}[lmap box $pins {lindex $box 0}]]
      set py1 [tcl::mathfunc::min {*}[lmap box $pins {lindex $box 1}]]
      set px2 [tcl::mathfunc::max {*}[lmap box $pins {lindex $box 2}]]
      set py2 [tcl::mathfunc::max {*}[lmap box $pins {lindex $box 3}]]
      if {$px2 - $px1 < $py2 - $py1} {
        set side [expr {$px1 - $x1 < $x2 - $px2 ? "west" : "east"}]
      } else {
        set side [expr {$py1 - $y1 < $y2 - $py2 ? "south" : "north"}]
      }
      switch $side {
        west {set strip [list $die_x1 $py1 $x1 $py2]}
        east {set strip [list $x2 $py1 $die_x2 $py2]}
        south {set strip [list $px1 $die_y1 $px2 $y1]}
        north {set strip [list $px1 $y2 $px2 $die_y2]}
      }
      set facing edge
      foreach other $macros {
        set other_box [box_list [$other getBBox]]
        if {$other eq $inst || ![overlaps $strip $other_box]} {
          continue
        }
        lassign $other_box ox1 oy1 ox2 oy2
        switch $side {
          west {lset strip 0 [expr {max([lindex $strip 0], $ox2)}]}
          east {lset strip 2 [expr {min([lindex $strip 2], $ox1)}]}
          south {lset strip 1 [expr {max([lindex $strip 1], $oy2)}]}
          north {lset strip 3 [expr {min([lindex $strip 3], $oy1)}]}
        }
        set facing [$other getName]
      }
      set logic 0
      foreach box $cell_boxes {
        if {![lindex $box 4] && [overlaps [lrange $box 0 3] $strip]} {
          incr logic
        }
      }
      if {!$logic} {
        note macro_pin_edges "[$inst getName] faces $facing from its $side pins with no logic between"
        incr blind
      }
    }
    result macro_pin_edges $blind 0 [expr {$blind == 0}]
  }

  # Scan chains, traced on the placed netlist from each scan_in port
  set reset_sync_flops [module_flops {*}$reset_sync_module]
  set macro_hold_flops [module_flops {*}$macro_hold_module]
  set sync_first_flops [module_flops {*}$sync_module]
  set chains {}
  set broken 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set net [$bterm getNet]
    set order {}
    set members {}
    set end ""
    while {1} {
      lassign [scan_sinks $net] next ports partitions
      if {![llength $order] && ![llength $next] && [llength $partitions]} {
        break
      }
      if {[llength $next] > 1} {
        note scan_chains "chain $index branches after [llength $order] flops"
        incr broken
        break
      }
      if {![llength $next]} {
        set end [lsearch -inline -regexp $ports {^scan_out\[}]
        break
      }
      set flop [lindex $next 0]
      if {[dict exists $members $flop]} {
        note scan_chains "chain $index loops at [$flop getName]"
        incr broken
        break
      }
      dict set members $flop 1
      lappend order $flop
      set net [output_net $flop]
    }
    if {![llength $order]} {
      if {![llength $partitions]} {
        note scan_chains "scan_in\[$index\] reaches no flop"
        incr broken
      }
      continue
    }
    if {$end ne "scan_out\[$index\]"} {
      note scan_chains "chain $index ends at [expr {$end eq "" ? "no port" : $end}]"
      incr broken
    }
    dict set chains $index $order
  }
  set count [dict size $chains]
  result scan_chains $count [dict get $targets chains] [expr {$count == [dict get $targets chains] && !$broken}]

  set longest 0
  set domain_count 0
  set unknown 0
  set resets_in 0
  set holds_in 0
  set sync_ends 0
  set seen {}
  dict for {index order} $chains {
    if {[llength $order] > [dict get $targets chain_flops]} {
      note scan_length "chain $index holds [llength $order] flops"
    }
    set longest [expr {max($longest, [llength $order])}]
    set domains {}
    foreach flop $order {
      set clock [clock_port $flop]
      if {$clock eq ""} {
        note scan_domains "no clock port behind [$flop getName]"
        set clock unknown
      }
      dict lappend domains $clock [$flop getName]
      if {[matches $reset_sync_flops [$flop getName]]} {
        note scan_reset_sync "[$flop getName] in chain $index"
        incr resets_in
      }
      if {[matches $macro_hold_flops [$flop getName]]} {
        note scan_macro_hold "[$flop getName] in chain $index"
        incr holds_in
      }
      dict incr seen $flop
    }
    if {[dict size $domains] > 1 || [dict exists $domains unknown]} {
      note scan_domains "chain $index runs on [dict keys $domains]"
      set unknown [expr {$unknown || [dict exists $domains unknown]}]
    }
    set domain_count [expr {max($domain_count, [dict size $domains])}]
    if {[matches $sync_first_flops [[lindex $order end] getName]]} {
      note scan_sync_ends "chain $index ends on [[lindex $order end] getName]"
      incr sync_ends
    }
  }
  result scan_length $longest <=[dict get $targets chain_flops] [expr {$longest <= [dict get $targets chain_flops]}]
  result scan_domains $domain_count 1 [expr {$domain_count <= 1 && !$unknown}]
  result scan_reset_sync $resets_in 0 [expr {$resets_in == 0}]
  result scan_macro_hold $holds_in 0 [expr {$holds_in == 0}]
  result scan_sync_ends $sync_ends 0 [expr {$sync_ends == 0}]

  set uncovered 0
  foreach flop $flops {
    if {[matches $reset_sync_flops [$flop getName]] || [matches $macro_hold_flops [$flop getName]]} {
      continue
    }
    set times [expr {[dict exists $seen $flop] ? [dict get $seen $flop] : 0}]
    if {$times != 1} {
      note scan_coverage "[$flop getName] ([[$flop getMaster] getName]) in $times chains"
      incr uncovered
    }
  }
  result scan_coverage $uncovered 0 [expr {$uncovered == 0}]

  # Threshold mix, taps aside
  set share [expr {100.0 * $slvt_count / $logic_count}]
  result slvt [format %.1f%% $share] <=[dict get $targets slvt_share]% [expr {$share <= [dict get $targets slvt_share]}]
} message]} {
  puts "RESULT $level ERROR $message"
  exit 1
}

if {$failures} {
  puts "RESULT $level FAIL $failures of $items items"
  exit 1
}
puts "RESULT $level PASS $items items"
exit 0
