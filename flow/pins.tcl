# Pin order on the partition edges, shared by both levels so that a pipe's
# east pins and its ECMP lane's west pins come out at the same heights

# Bits of one port, highest first
proc port_bits {base} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list 0 $name]
    } elseif {[regexp {^(.+)\[(\d+)\]$} $name -> stem bit] && $stem eq $base} {
      lappend bits [list $bit $name]
    }
  }
  if {![llength $bits]} {
    fail "no port $base"
  }
  return [lmap entry [lsort -integer -decreasing -index 0 $bits] {lindex $entry 1}]
}

proc ports_in_order {bases} {
  set names {}
  foreach base $bases {
    lappend names {*}[port_bits $base]
  }
  return $names
}

# A pipe's east edge from north to south. The clock pin has no partner in the
# ECMP lane, which leaves that slot free.
set pipe_east_bases {
  res_valid res_kind res_err res_arg res_meta res_dst
  clk_core
  ecmp_member_valid ecmp_status ecmp_member
  ecmp_range_valid ecmp_base ecmp_count
  ecmp_key_valid ecmp_key
}

# The ECMP lane port that faces a pipe port, on the lane's west or east edge
proc lane_port {name lane edge} {
  if {[regsub {^res_} $name [expr {$edge eq "west" ? "in" : "res"}]${lane}_ name]} {
    return $name
  }
  regsub {^ecmp_} $name hop${lane}_ name
  return $name
}

# Side pins sit on every other M4 track, centred on a pipe's height
set side_pitch 0.096
set m4_offset 0.012
set m4_pitch 0.048
set pipe_rows 200

proc side_pin_top {count} {
  global side_pitch m4_offset m4_pitch pipe_rows
  set middle [expr {$pipe_rows * 0.27 / 2}]
  set top [expr {$middle + ($count - 1) * $side_pitch / 2}]
  return [expr {$m4_offset + round(($top - $m4_offset) / $m4_pitch) * $m4_pitch}]
}

# West or east edge, on M4, from the given top down; an empty name is a free slot
proc place_side_pins {names edge top} {
  global side_pitch
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set x [expr {$edge eq "west" ? [ord::dbu_to_microns [$die xMin]] : [ord::dbu_to_microns [$die xMax]]}]
  set y $top
  foreach name $names {
    if {$name ne ""} {
      place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
    }
    set y [expr {$y - $side_pitch}]
  }
}

# North edge, on M5, spread between x_from and x_to and kept off the M5 straps
proc place_north_pins {names x_from x_to} {
  global pdn_m5
  set block [ord::get_db_block]
  set y [ord::dbu_to_microns [[$block getDieArea] yMax]]
  set pitch [dict get $pdn_m5 pitch]
  set strap_from [expr {[dict get $pdn_m5 offset] - 0.1}]
  set strap_to [expr {[dict get $pdn_m5 offset] + 2 * [dict get $pdn_m5 width] + [dict get $pdn_m5 spacing] + 0.1}]
  set tracks {}
  for {set x [expr {0.012 + 0.048 * ceil(($x_from - 0.012) / 0.048)}]} {$x <= $x_to} {set x [expr {$x + 0.048}]} {
    set phase [expr {fmod($x, $pitch)}]
    if {$phase < $strap_from || $phase > $strap_to} {
      lappend tracks $x
    }
  }
  set step [expr {[llength $tracks] / [llength $names]}]
  if {$step < 2} {
    fail "[llength $names] north pins do not fit between $x_from and $x_to"
  }
  set index [expr {$step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list [lindex $tracks $index] $y] -force_to_die_boundary
    incr index $step
  }
}

# North edge order: scan pin pairs on both flanks, by chain, and the control
# ports in the middle, so that each chain's pins sit near its stripe
proc north_order {controls chains} {
  set west {}
  set east {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set pair [list scan_in\[$chain\] scan_out\[$chain\]]
    if {$chain < $chains / 2} {
      lappend west {*}$pair
    } else {
      lappend east {*}$pair
    }
  }
  concat $west [ports_in_order $controls] $east
}
