# Port register balance of a partition on its global routes.
#
# The top's branches bring the clock to each partition at the mean arrival
# of its port registers, and the block allows every port register 12 ps from
# the block's mean. In release 1.3's first pipe the port registers spanned
# 21.3 ps: eleven of S1's header registers sat 9 ps early behind a clock
# gate copy that a leaf buffer drove alone (2 fF, 31 ps against 45 to 50 ps
# for the loaded leaves), and rst_q 12 ps late on a leaf buffer that hangs
# below another. Flat timing failed the 12 ps by up to 1.9 ps.
#
# A unit is a clock gate copy that clocks port registers, a leaf buffer of
# the tree that clocks two or more, or a port register alone on a leaf
# buffer. A unit whose port registers arrive more than limit ps from the
# mean of all port registers is tried on the global routes in these ways,
# and the best trial is kept if it brings the unit at least gain ps nearer
# the mean and leaves every other port register within limit, or no more
# than 0.5 ps further out than before (the mean itself moves by tenths):
# - a leaf buffer in the other sizes of the tree's buffers (LVT);
# - a clock gate or a register with its clock input on another tree net
#   within reach; the nets tried are those whose driver's output arrives
#   nearest the aim;
# - the leaf buffer that drives the unit alone in the other sizes;
# - a late clock gate in a larger size of its own threshold voltage, which
#   loads its enable's driver a little more.
# A leaf buffer that loses its last load is removed. A register behind a
# clock gate stays behind it, so no register changes its gating.
#
# On the global routes the first pipe's port registers lay within 1.5 ps
# (RMS) of their extracted arrivals, the two outliers within 0.7 ps, and
# the late ones up to 4.9 ps later than extracted.

source flow/port_registers.tcl

# Clock arrival at SS at each register's clock pin, midway between early
# and late, as the budgets count it: {pin_name time}
proc ss_register_arrivals {} {
  set found {}
  if {[info procs ::clock_arrival::sinks] ne ""} {
    dict for {pin time} [dict get [::clock_arrival::sinks clk_core] SS] {
      dict set found [get_full_name $pin] $time
    }
  } else {
    lassign [::clock_arrival::measure clk_core] name by_pin
    dict for {pin corners} $by_pin {
      dict set found [get_full_name $pin] [sta::time_sta_ui [dict get $corners SS]]
    }
  }
  return $found
}

# Late arrival at the slow corner at an instance's output pin, in ps
proc late_output_arrival {inst} {
  set pin [get_pins [$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]]
  get_property $pin arrival_max_rise
}

# Port registers' arrivals: {register time}
proc port_register_arrivals {design} {
  set arrivals [ss_register_arrivals]
  set found {}
  dict for {name entry} [port_register_pins "" $design] {
    set pin [get_full_name [lindex $entry 1]]
    if {![dict exists $arrivals $pin]} {
      fail "no clock arrival at $pin"
    }
    dict set found $name [dict get $arrivals $pin]
  }
  return $found
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# A unit's offset from the mean of all port registers, and the largest
# offset of the others
proc unit_offsets {design names} {
  set arrivals [port_register_arrivals $design]
  set mean [mean_of [dict values $arrivals]]
  set own {}
  set others 0.0
  dict for {name time} $arrivals {
    if {$name in $names} {
      lappend own $time
    } else {
      set others [expr {max($others, abs($time - $mean))}]
    }
  }
  list [expr {[mean_of $own] - $mean}] $others
}

proc instance_of {block name} {
  set inst [$block findInst [string map {\\ {}} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

# Units over limit, worst first: {offset inst names}
proc balance_units {design block limit channel} {
  set arrivals [port_register_arrivals $design]
  set mean [mean_of [dict values $arrivals]]
  set by_driver {}
  dict for {name time} $arrivals {
    set driver [[[[instance_of $block $name] findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      fail "the clock of $name has no driver"
    }
    dict lappend by_driver [[$driver getInst] getName] $name
  }
  set units {}
  dict for {driver names} $by_driver {
    set offset [expr {[mean_of [lmap name $names {dict get $arrivals $name}]] - $mean}]
    if {abs($offset) <= $limit} {
      continue
    }
    set cell [$block findInst $driver]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      lappend units [list $offset $cell $names]
    } elseif {[llength $names] == 1 && [string match clkbuf_* $driver]} {
      lappend units [list $offset [instance_of $block [lindex $names 0]] $names]
    } elseif {[string match clkbuf_leaf_* $driver]} {
      lappend units [list $offset $cell $names]
    } else {
      puts $channel [format "kept: %s, %d port registers at %+.1f ps, not a leaf" $driver [llength $names] $offset]
    }
  }
  lsort -real -decreasing -command {apply {{a b} {
    expr {abs([lindex $a 0]) < abs([lindex $b 0]) ? -1 : abs([lindex $a 0]) > abs([lindex $b 0])}}}} $units
}

# The trials for a unit, each as {label change undo}, where change and undo
# are lists of commands
proc unit_trials {block inst offset reach tries} {
  set leaf_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set trials {}

  # A leaf buffer of two or more port registers, in other sizes
  if {[string match BUF* $master]} {
    foreach other $leaf_sizes {
      if {$other ne $master} {
        lappend trials [list "as $other" [list [list replace_cell $name $other]] [list [list replace_cell $name $master]]]
      }
    }
    return $trials
  }

  # A clock gate or a register: other tree nets within reach, nearest to
  # the aim by their drivers' outputs
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  set from [[$net getFirstOutput] getInst]
  set from_arrival [late_output_arrival $from]
  lassign [$inst getLocation] x y
  set candidates {}
  foreach candidate [$block getNets] {
    set driver [$candidate getFirstOutput]
    if {$candidate eq $net || [$candidate getSigType] ne "CLOCK" || $driver eq "NULL"
        || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set distance ""
    foreach iterm [$candidate getITerms] {
      lassign [[$iterm getInst] getLocation] px py
      set d [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance eq "" || $d < $distance} {
        set distance $d
      }
    }
    if {$distance <= $reach} {
      set aim [expr {abs($offset + ([late_output_arrival [$driver getInst]] - $from_arrival) / 1.05)}]
      lappend candidates [list $aim $candidate $distance]
    }
  }
  foreach entry [lrange [lsort -real -index 0 $candidates] 0 [expr {$tries - 1}]] {
    lassign $entry - candidate distance
    lappend trials [list "on [$candidate getName] ([format %.1f [ord::dbu_to_microns $distance]] um)" \
      [list [list $pin disconnect] [list $pin connect $candidate]] [list [list $pin disconnect] [list $pin connect $net]]]
  }

  # The leaf buffer that drives the unit alone, in other sizes
  if {[llength [$net getITerms]] == 2 && [string match clkbuf_* [$from getName]]} {
    set size [[$from getMaster] getName]
    foreach other $leaf_sizes {
      if {$other ne $size} {
        lappend trials [list "with [$from getName] as $other" \
          [list [list replace_cell [$from getName] $other]] [list [list replace_cell [$from getName] $size]]]
      }
    }
  }

  # A late clock gate, larger in its own threshold voltage
  if {$offset > 0 && [regexp {^ICGx(\d+)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    foreach larger {2 3 4 5} {
      if {$larger > $drive} {
        lappend trials [list "as ICGx${larger}_ASAP7_75t_$vt" \
          [list [list replace_cell $name ICGx${larger}_ASAP7_75t_$vt]] [list [list replace_cell $name $master]]]
      }
    }
  }
  return $trials
}

proc run_commands {commands} {
  foreach command $commands {
    {*}$command
  }
}

# Moves and sizes units over limit, in passes; writes each trial and the
# spread before and after to report. Returns the number of changes.
proc balance_port_registers {design limit gain reach tries passes report} {
  set block [ord::get_db_block]
  set channel [open $report w]
  set arrivals [port_register_arrivals $design]
  set mean [mean_of [dict values $arrivals]]
  set times [dict values $arrivals]
  puts $channel [format "before: %d port registers, mean %.1f ps, from %+.1f to %+.1f ps" [dict size $arrivals] \
    $mean [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
  set reach [ord::microns_to_dbu $reach]
  set changes 0
  set changed {}

  for {set pass 1} {$pass <= $passes} {incr pass} {
    foreach unit [balance_units $design $block $limit $channel] {
      lassign $unit - inst names
      set name [$inst getName]
      set input [expr {[string match BUF* [[$inst getMaster] getName]] ? "A" : "CLK"}]
      set net [[$inst findITerm $input] getNet]
      set from [[$net getFirstOutput] getInst]
      lassign [unit_offsets $design $names] offset others_before
      set others_limit [expr {max($limit, $others_before + 0.5)}]
      set best [list $offset {}]

      foreach trial [unit_trials $block $inst $offset $reach $tries] {
        lassign $trial label change undo
        run_commands $change
        estimate_parasitics -global_routing
        lassign [unit_offsets $design $names] landed others
        run_commands $undo
        puts $channel [format "tried: %s %s: %+.1f ps, others within %.1f ps" $name $label $landed $others]
        if {abs($landed) < abs([lindex $best 0]) && $others <= $others_limit} {
          set best [list $landed $trial]
        }
      }
      lassign $best landed trial
      if {$trial eq "" || abs($landed) > abs($offset) - $gain} {
        estimate_parasitics -global_routing
        puts $channel [format "kept: %s, %d port registers at %+.1f ps, no trial brings them %.1f ps nearer" \
          $name [llength $names] $offset $gain]
        continue
      }
      lassign $trial label change
      run_commands $change
      incr changes
      lappend changed [list $name $names]
      puts $channel [format "changed: %s, %d port registers from %+.1f to %+.1f ps, %s" \
        $name [llength $names] $offset $landed $label]

      # A buffer of the tree left without a load goes
      if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        puts $channel "removed: [$from getName], left without a load"
        odb::dbInst_destroy $from
        odb::dbNet_destroy $net
      }
      estimate_parasitics -global_routing
    }
  }

  set arrivals [port_register_arrivals $design]
  set mean [mean_of [dict values $arrivals]]
  set times [dict values $arrivals]
  foreach entry $changed {
    lassign $entry name names
    set offset [expr {[mean_of [lmap register $names {dict get $arrivals $register}]] - $mean}]
    puts $channel [format "landed: %s at %+.1f ps" $name $offset]
  }
  set order [lsort -real -index 1 [lmap {name time} $arrivals {list $name [expr {$time - $mean}]}]]
  foreach entry [concat [lrange $order 0 2] [lrange $order end-2 end]] {
    puts $channel [format "extreme: %s %+.1f ps" {*}$entry]
  }
  puts $channel [format "after: %d port registers, mean %.1f ps, from %+.1f to %+.1f ps, %d changes" \
    [dict size $arrivals] $mean [expr {[tcl::mathfunc::min {*}$times] - $mean}] \
    [expr {[tcl::mathfunc::max {*}$times] - $mean}] $changes]
  close $channel
  return $changes
}

# The buffers that delay the clock at the root, each in the size of the
# tree's buffers that brings the port registers' mean nearest aim ps at SS
# on the global routes, one after another. Where that leaves the mean over
# 3 ps short of the aim, one more BUFx4 goes at the root and the sizes are
# chosen again; the better of the two stays. Writes each choice to report;
# returns the mean reached.
proc root_delays {} {
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_delay* [$inst getName]]} {
      lappend delays $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $delays
}

proc size_root_delays {design aim channel} {
  set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
  set mean [mean_of [dict values [port_register_arrivals $design]]]
  foreach inst [root_delays] {
    set name [$inst getName]
    set original [[$inst getMaster] getName]
    set best [list [expr {abs($mean - $aim)}] $original $mean]
    foreach size $sizes {
      if {$size eq $original} {
        continue
      }
      replace_cell $name $size
      estimate_parasitics -global_routing
      set trial [mean_of [dict values [port_register_arrivals $design]]]
      puts $channel [format "tried: %s as %s: %.1f ps" $name $size $trial]
      if {abs($trial - $aim) < [lindex $best 0] - 0.3} {
        set best [list [expr {abs($trial - $aim)}] $size $trial]
      }
    }
    lassign $best - size mean
    replace_cell $name $size
    estimate_parasitics -global_routing
    puts $channel [format "root: %s from %s to %s, port registers' mean %.1f ps" $name $original $size $mean]
  }
  return $mean
}

proc trim_root_delay {design aim report} {
  set channel [open $report a]
  set mean [mean_of [dict values [port_register_arrivals $design]]]
  puts $channel [format "root: %d delay buffers, port registers' mean %.1f ps, aim %.1f ps" \
    [llength [root_delays]] $mean $aim]
  if {![llength [root_delays]]} {
    close $channel
    return $mean
  }
  set mean [size_root_delays $design $aim $channel]
  if {$mean < $aim - 3.0} {
    set kept [lmap inst [root_delays] {list [$inst getName] [[$inst getMaster] getName]}]
    set clock_net [[[ord::get_db_block] findBTerm clk_core] getNet]
    insert_buffer -net [$clock_net getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name clock_delay -net_name clock_delay
    estimate_parasitics -global_routing
    puts $channel [format "root: one more delay buffer, port registers' mean %.1f ps" \
      [mean_of [dict values [port_register_arrivals $design]]]]
    set longer [size_root_delays $design $aim $channel]
    if {abs($longer - $aim) < abs($mean - $aim)} {
      set mean $longer
    } else {
      set added [lindex [lmap inst [root_delays] {
        expr {[$inst getName] in [lmap entry $kept {lindex $entry 0}] ? [continue] : $inst}}] 0]
      remove_buffers [list [$added getName]]
      foreach entry $kept {
        replace_cell {*}$entry
      }
      estimate_parasitics -global_routing
      puts $channel [format "root: the added buffer taken out again, port registers' mean %.1f ps" \
        [mean_of [dict values [port_register_arrivals $design]]]]
    }
  }
  close $channel
  return $mean
}
