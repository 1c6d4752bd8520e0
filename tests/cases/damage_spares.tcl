# Damaged copies of a level's database for the self-test of the spare items
# of the target check. Each damage breaks one rule of the spare plan; the
# check must then fail that item.
#
# Environment: LEVEL, DAMAGE, SPARE_DB (the level's database), OUT (the
# damaged copy to write).

source flow/spares.tcl

proc um {value} {
  ord::dbu_to_microns $value
}

proc spare_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no instance matches $pattern"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# A dont_touch cell or net cannot be edited, so an edit takes the mark off
# and puts it back
proc edit_free {inst script} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend nets $net
    }
  }
  uplevel 1 $script
  if {$held && [$inst getName] ne ""} {
    $inst setDoNotTouch 1
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
}

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set damage $::env(DAMAGE)

switch $damage {
  group_removed {
    # The group whose loss leaves a register farthest from the others
    set groups {}
    foreach inst [spare_insts spare_g*] {
      regexp {^spare_g(\d+)_} [$inst getName] -> group
      dict lappend groups $group [lmap value [$inst getLocation] {um $value}]
    }
    set registers {}
    foreach inst [$block getInsts] {
      if {[spare_is_register [$inst getMaster]] && ![string match spare_* [$inst getName]]} {
        lappend registers [lmap value [$inst getLocation] {um $value}]
      }
    }
    set loss {}
    foreach register $registers {
      set first ""
      set first_distance Inf
      set second_distance Inf
      dict for {group points} $groups {
        set distance [spare_nearest $register $points]
        if {$distance < $first_distance} {
          set second_distance $first_distance
          set first $group
          set first_distance $distance
        } elseif {$distance < $second_distance} {
          set second_distance $distance
        }
      }
      if {![dict exists $loss $first] || [dict get $loss $first] < $second_distance} {
        dict set loss $first $second_distance
      }
    }
    set worst ""
    dict for {group distance} $loss {
      if {$worst eq "" || $distance > [dict get $loss $worst]} {
        set worst $group
      }
    }
    foreach inst [spare_insts spare_g${worst}_*] {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {SI QN}} {
          dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      # A removed flop's chain closes over it
      if {[dict exists $nets SI] && [dict exists $nets QN]} {
        foreach iterm [[dict get $nets QN] getITerms] {
          if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect [dict get $nets SI]
          }
        }
      }
      odb::dbInst_destroy $inst
    }
    puts "damage: group $worst removed, [format %.1f [dict get $loss $worst]] um from a register to the next group"
  }
  output_loaded {
    # A function cell's input moved onto a spare inverter's output
    set spare [lindex [spare_insts spare_g0_1] 0]
    set output [$spare findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block spare_g0_1_used]
      edit_free $spare {$output connect $net}
    }
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set input [$inst findITerm A]
      $input disconnect
      $input connect $net
      puts "damage: [$inst getName]/A moved onto spare_g0_1/Y"
      break
    }
  }
  input_floating {
    set spare [lindex [spare_insts spare_g0_3] 0]
    edit_free $spare {[$spare findITerm A] disconnect}
    puts "damage: spare_g0_3/A left open"
  }
  unlocked {
    set spare [lindex [spare_insts spare_g0_5] 0]
    $spare setPlacementStatus PLACED
    puts "damage: spare_g0_5 placed, not locked"
  }
  dont_touch_off {
    set spare [lindex [spare_insts spare_g0_7] 0]
    $spare setDoNotTouch 0
    puts "damage: spare_g0_7 no longer dont_touch"
  }
  flop_bypassed {
    # The chain skips a spare flop, whose output then feeds nothing
    set spare [lindex [spare_insts spare_g0_11] 0]
    set previous [[$spare findITerm SI] getNet]
    set output [[$spare findITerm QN] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $spare} {
        $iterm disconnect
        $iterm connect $previous
      }
    }
    foreach bterm [$output getBTerms] {
      $bterm disconnect
      $bterm connect $previous
    }
    puts "damage: the chain passes spare_g0_11 by"
  }
  ahb_flops_on_core {
    # Every clk_ahb spare flop moved to clk_core's tree, as if the plan had
    # one clock
    set core_net ""
    set ahb {}
    foreach inst [spare_insts spare_g*] {
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL"} {
        continue
      }
      switch [spare_clock_port $clock_pin] {
        clk_core {set core_net [$clock_pin getNet]}
        clk_ahb {lappend ahb $clock_pin}
      }
    }
    if {$core_net eq "" || ![llength $ahb]} {
      error "no spare flops on both clocks"
    }
    foreach clock_pin $ahb {
      $clock_pin disconnect
      $clock_pin connect $core_net
    }
    puts "damage: [llength $ahb] clk_ahb spare flops moved to clk_core"
  }
  default {
    error "no damage $damage"
  }
}

write_db $::env(OUT)
