# Kit, libraries and stage checkpoints shared by every stage script

set design $::env(DESIGN)
set build build/$design
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)/$design
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source flow/$design.tcl

set vt_list {RVT LVT}
if {[info exists ::env(VT)]} {
  set vt_list $::env(VT)
}
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

# A stage that repairs at several corners sets corners before it sources this
if {![info exists corners]} {
  set corners [list $corner]
}

if {![info exists place_density]} {
  set place_density 0.6
}

# Scan keeps out the reset synchronizers and the macro chip enable hold,
# and no chain may end on the first stage of a usid_sync
if {![info exists scan_excluded]} {
  set scan_excluded {*reset_sync* u_macro_hold.*}
}
if {![info exists sync_first_stages]} {
  set sync_first_stages {*sync*.meta*}
}

# Mean insertion delay of clk_core at the registers, in ps, that both
# partitions are built to
set clock_insertion_target {SS 220 FF 135}

# Mean clock arrival at the port registers at SS on the global routes, in
# ps, that the delay at the root brings a partition to (see
# flow/port_balance.tcl). The pipe has no delay at its root and reaches
# 238 ps on the global routes (225 ps extracted). The ECMP partition, with
# two BUFx4 at its root, reached 231 ps, and the top's branch to it, which
# is shorter than the pipes', stayed at its slowest sizes within the slew
# limit and 4.0 ps short of the partitions' mean at SS (run 039). The aim
# is those 231 ps and the 4 ps that the branch lacked. Aimed at the pipe's
# 238 ps, the ECMP partition still held its branch at the slowest sizes,
# the top slowed the pipes' branches to meet it, and the block's insertion
# grew 9 ps at SS and 7 ps at FF, which the top's LVT delay chain follows
# with more growth from FF to SS than the partitions' trees have.
set port_insertion_aim 235.0

# Keep-out round the macros, and the straps that pins on M5 must miss
set macro_halo 1.08
if {![info exists m5_strap_offset]} {
  set m5_strap_offset 0.3
}
set pdn_m5 [list width 0.12 spacing 0.072 pitch 5.4 offset $m5_strap_offset]
set pdn_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# The first place at or above the one given where a pin centred at offset
# from a fakeram's corner lies on a track (0.012 um, then every 0.048 um).
# All of its pins are then on M4 tracks, which the router needs.
proc on_track {place offset} {
  expr {0.048 * ceil(($place + $offset - 0.012 - 0.0005) / 0.048) + 0.012 - $offset}
}

proc read_kit {} {
  global platform lib_dir vt_list corners macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  set lef_tag {RVT R LVT L SLVT SL}
  foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $lef_tag $vt]_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }

  # The macros have a typical view only, which serves every corner
  foreach corner $corners {
    set scene {}
    if {[llength $corners] > 1} {
      set scene [list -corner $corner]
    }
    foreach vt $vt_list {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty {*}$scene [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
      }
    }
    foreach master $macro_masters {
      read_liberty {*}$scene $lib_dir/$master.lib
    }
  }
}

proc read_stage {stage} {
  global build
  read_kit
  read_db $build/$stage/$stage.odb
}

proc write_stage {stage} {
  global build
  file mkdir $build/$stage
  write_db $build/$stage/$stage.odb
}

# Cells that repairs may not use
set dont_use_cells {*DFFHQx4* *DFFLQ* *DFFASRHQN* *DHL* *DLL* SDFL* *x1p*_ASAP7* *xp*_ASAP7* ICGx*DC_ASAP7*}

# Constraints, wire values, and the cells that repairs may not use
proc read_constraints {} {
  global design platform
  read_sdc constraints/$design.sdc
  source $platform/setRC.tcl
  global dont_use_cells
  set_dont_use $dont_use_cells
  if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
  }
}

# Worst setup and hold slack and setup TNS at each corner, a line each
proc report_corner_slack {file} {
  global corners
  set report [open $file w]
  foreach corner $corners {
    set line $corner
    foreach side {max min} kind {setup hold} {
      set worst [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
      set slack [sta::time_sta_ui [$worst slack]]
      set total 0.0
      foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
      }
      append line [format "  %s %.1f ps (TNS %.1f)" $kind $slack $total]
    }
    puts $report $line
  }
  close $report
}

# Clock arrival at each register, midway between early and late, in ps as
# {corner {time ...}}. Macros are left out, as sign-off leaves them. The
# sign-off procedure that the constraints source measures it, in one of two
# forms, by the timer that reads it.
proc register_arrivals {} {
  set macro_pins [lmap inst [macro_instances] {string cat [$inst getName] /clk}]
  set found {}
  if {[info procs ::clock_arrival::sinks] ne ""} {
    set pins [::clock_arrival::sinks clk_core]
  } else {
    lassign [::clock_arrival::measure clk_core] name by_pin
    set pins {}
    dict for {pin corners} $by_pin {
      dict for {corner time} $corners {
        dict set pins $corner $pin [sta::time_sta_ui $time]
      }
    }
  }
  dict for {corner times} $pins {
    dict for {pin time} $times {
      if {[get_full_name $pin] ni $macro_pins} {
        dict lappend found $corner $time
      }
    }
  }
  return $found
}

# Mean and spread of the registers' clock arrival at each corner
proc report_insertion {file} {
  set report [open $file w]
  dict for {corner times} [register_arrivals] {
    set times [lsort -real $times]
    set count [llength $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    puts $report [format "%s insertion mean %.1f ps, registers %d from %.1f to %.1f ps, 98%% within %.1f to %.1f ps" \
      $corner $mean $count [lindex $times 0] [lindex $times end] \
      [lindex $times [expr {$count / 100}]] [lindex $times [expr {$count - 1 - $count / 100}]]]
  }
  close $report
}

# Stops the run with a message that the make rule shows
proc fail {message} {
  puts "FLOW-FAIL: $message"
  exit 1
}
