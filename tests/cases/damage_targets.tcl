# Damaged copies of the placed levels for the target check's self-test

source flow/targets.tcl

# The copy goes to OUT_DIR/DAMAGE.def, and the routing damage also writes a settings script there
set level $::env(LEVEL)
set damage $::env(DAMAGE)
set out_dir $::env(OUT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set targets [dict get $target_levels $level]
file mkdir $out_dir

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
if {$level eq "usid_top"} {
  foreach view [dict get $targets views] {
    read_lef $view
  }
} else {
  set ::env(DESIGN) $level
  source flow/common.tcl
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
}
read_def [dict get $targets def]

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
  expr {round($microns * $::dbu)}
}

proc inst {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found eq "NULL"} {
    error "no instance $name"
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives nothing"
}

# The next flop of a chain: the scan input behind a net, through repeaters
proc next_flop {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $cell
      }
      if {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
        lappend pending [output_net $cell]
      }
    }
  }
  return ""
}

proc chain {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {[set flop [next_flop $net]] ne ""} {
    lappend flops $flop
    set net [output_net $flop]
  }
  return $flops
}

proc unfix {inst} {
  $inst setPlacementStatus PLACED
  return $inst
}

# Turns an instance in place, keeping its lower-left corner
proc turn {inst orient} {
  lassign [$inst getLocation] x y
  $inst setOrient $orient
  $inst setLocation $x $y
}

proc move_pin {name layer edge} {
  set block [ord::get_db_block]
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set y1 [$box yMin]
  set y2 [$box yMax]
  set x1 [$box xMin]
  set x2 [$box xMax]
  if {$edge eq "east"} {
    set x2 [[$block getDieArea] xMax]
    set x1 [expr {$x2 - ([$box xMax] - [$box xMin])}]
  }
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
}

# Moves a flop's scan input from one net to another
proc relink {flop net} {
  set si [$flop findITerm SI]
  $si disconnect
  $si connect $net
}

switch $damage {
  pipe_die {
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [dbu 20.0]}] [$die yMax]]
  }
  pipe_halo {
    set macro [[inst u_local0.u_macro] getBBox]
    foreach cell [$block getInsts] {
      if {[regexp {^BUF} [[$cell getMaster] getName]]} {
        $cell setLocation [expr {[$macro xMin] - [dbu 0.54]}] [expr {[$macro yMin] + [dbu 5.4]}]
        break
      }
    }
  }
  pipe_pin_edge {
    move_pin hdr_valid M4 east
  }
  pipe_pin_layer {
    move_pin hdr_valid M7 west
  }
  pipe_macro_orient {
    turn [unfix [inst u_local1.u_macro]] R0
  }
  pipe_macro_face {
    set west [[inst u_local1.u_macro] getBBox]
    set macro [unfix [inst u_local2.u_macro]]
    $macro setLocation [$west xMax] [lindex [$macro getLocation] 1]
  }
  pipe_chain_merge {
    relink [lindex [chain 1] 0] [output_net [lindex [chain 0] end]]
  }
  pipe_chain_drop {
    set flops [chain 3]
    set dropped [lindex $flops 100]
    relink [lindex $flops 101] [[$dropped findITerm SI] getNet]
    [$dropped findITerm SI] disconnect
  }
  pipe_slvt {
    set count 0
    foreach cell [$block getInsts] {
      set name [[$cell getMaster] getName]
      if {[regexp {^(?!TAPCELL)(.*_ASAP7_75t_)[RL]$} $name -> stem] && [incr count] % 3 == 0} {
        $cell swapMaster [$db findMaster ${stem}SL]
      }
    }
  }
  pipe_routing {
    set channel [open flow/place.tcl]
    set text [read $channel]
    close $channel
    regsub -all {M2-M6} $text {M2-M7} text
    set channel [open $out_dir/$damage.place.tcl w]
    puts -nonewline $channel $text
    close $channel
  }
  ecmp_chain_merge {
    relink [lindex [chain 5] 0] [output_net [lindex [chain 4] end]]
  }
  ecmp_macro_orient {
    turn [unfix [inst u_lane0.u_member0.u_macro]] R270
  }
  top_aspect {
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [dbu 70.0]}]]
  }
  top_channel {
    set pipe [unfix [inst u_pipe0]]
    lassign [$pipe getLocation] x y
    $pipe setLocation $x [expr {$y + [dbu 10.8]}]
  }
  top_pipe_orient {
    turn [unfix [inst u_pipe2]] MY
  }
  top_scan_domain {
    set clock [$block findBTerm clk_ahb]
    set pin [[lindex [chain 46] 10] findITerm CLK]
    $pin disconnect
    $pin connect [$clock getNet]
  }
  top_reset_in_chain {
    # The synchronizer stage becomes a scan flop and joins chain 47
    set stage [inst {u_resets.u_core_sync.chain\[3\]$_DFF_P_}]
    set scan [$db findMaster SDFHx1_ASAP7_75t_R]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$stage findITerm $pin] getNet]
    }
    set name [$stage getName]
    lassign [$stage getLocation] x y
    odb::dbInst_destroy $stage
    set stage [odb::dbInst_create $block $scan $name]
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    dict for {pin net} $nets {
      [$stage findITerm $pin] connect $net
    }
    set after [lindex [chain 47] 20]
    set link [[$after findITerm SI] getNet]
    relink $after [dict get $nets QN]
    [$stage findITerm SI] connect $link
  }
  pipe_hold_in_chain {
    # The macro hold flop becomes a scan flop and joins chain 3
    set hold ""
    foreach candidate [$block getInsts] {
      if {[string match {u_macro_hold.hold*} [$candidate getName]]} {
        set hold $candidate
      }
    }
    if {$hold eq ""} {
      error "no macro hold flop in $level"
    }
    set scan [$db findMaster SDFHx1_ASAP7_75t_R]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$hold findITerm $pin] getNet]
    }
    set name [$hold getName]
    lassign [$hold getLocation] x y
    odb::dbInst_destroy $hold
    set hold [odb::dbInst_create $block $scan $name]
    $hold setLocation $x $y
    $hold setPlacementStatus PLACED
    dict for {pin net} $nets {
      [$hold findITerm $pin] connect $net
    }
    set after [lindex [chain 3] 20]
    set link [[$after findITerm SI] getNet]
    relink $after [dict get $nets QN]
    [$hold findITerm SI] connect $link
  }
  top_sync_end {
    # A chain is cut after a synchronizer's first stage, which then drives its scan_out
    set cut ""
    foreach index {46 47 48 49} {
      set flops [chain $index]
      set first [lsearch -regexp [lmap flop $flops {$flop getName}] {_sync\.meta}]
      if {$first >= 0 && $first < [llength $flops] - 1} {
        set cut $index
        break
      }
    }
    if {$cut eq ""} {
      error "no synchronizer first stage inside the top's chains"
    }
    [[lindex $flops [expr {$first + 1}]] findITerm SI] disconnect
    set port [$block findBTerm "scan_out\[$cut\]"]
    $port disconnect
    $port connect [output_net [lindex $flops $first]]
  }
  default {
    error "unknown damage $damage"
  }
}

write_def $out_dir/$damage.def
