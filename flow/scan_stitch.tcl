# Scan chains by location, after a first global placement

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc bterm_x {bterm} {
  set box [$bterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc net_of_bterm {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc net_of_output {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The chains cut the core into stripes of equal flop count from west to
# east. Each runs down the west half of its stripe and back up the east
# half, so that it starts and ends by its pins on the north edge.
proc stitch_scan_chains {count report_file} {
  global sync_first_stages
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [inst_center $inst] x y
      lappend flops [list $x $y $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]

  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
      lappend inputs [list [bterm_x $bterm] $bterm]
    } elseif {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
      lappend outputs [list [bterm_x $bterm] $bterm]
    }
  }
  if {[llength $inputs] != $count || [llength $outputs] != $count} {
    fail "$count chains need as many scan_in and scan_out bits"
  }
  set inputs [lsort -integer -index 0 $inputs]
  set outputs [lsort -integer -index 0 $outputs]

  set report [open $report_file w]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set stripe [lrange $flops $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$middle - 1}]]]
    set up [lsort -integer -index 1 [lrange $stripe $middle end]]
    set order [lmap entry [concat $down $up] {lindex $entry 2}]

    # A chain may not end on a synchronizer's first stage
    set end [expr {[llength $order] - 1}]
    set at $end
    while {$at > 0 && [matches_any [[lindex $order $at] getName] $sync_first_stages]} {
      incr at -1
    }
    if {$at != $end} {
      set swap [lindex $order $at]
      lset order $at [lindex $order $end]
      lset order $end $swap
    }

    set scan_in [lindex $inputs $chain 1]
    set scan_out [lindex $outputs $chain 1]
    set net [net_of_bterm $block $scan_in]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [net_of_output $block [$inst findITerm QN]]
    }

    # The RTL ties scan_out low. Its tie and buffers go once nothing reads them.
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
      remove_unread $tied
    }
    $scan_out connect $net

    puts $report "chain $chain [$scan_in getName] [$scan_out getName] flops [llength $order] inversions [llength $order]"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
  }
  close $report
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc remove_unread {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unread $input
    }
  }
}
