# usid_ecmp: settings

set macro_masters {fakeram7_256x32}
set utilization 0.52
set lane_rows 216
set core_rows [expr {4 * $lane_rows}]
set scan_chains 6

# Four lanes stacked north to south, lane 0 at the top. In each lane the
# macros stand in two back-to-back pairs turned on their side, so that every
# pin edge faces a full-width channel of logic.
proc place_level_macros {width} {
  global lane_rows
  set macro_width 42.0
  set macro_height 8.36
  set x [expr {0.432 * round(($width - $macro_width) / 2 / 0.432)}]
  set lane_height [expr {$lane_rows * 0.27}]
  set gap [expr {($lane_height - 4 * $macro_height) / 4}]
  set orient {R90 R270 R90 R270}
  foreach inst [macro_instances] {
    if {![regexp {u_lane(\d)\.u_member(\d)} [$inst getName] -> lane member]} {
      fail "macro [$inst getName] belongs to no lane"
    }
    set bottom [expr {(3 - $lane) * $lane_height}]
    set pair [expr {$member / 2}]
    set y [expr {0.27 * round(($bottom + $gap + $pair * (2 * $macro_height + 2 * $gap)) / 0.27)}]
    set y [expr {$y + ($member % 2) * $macro_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $orient $member] -exact
  }
}

proc place_level_pins {width} {
  global pipe_east_bases lane_rows scan_chains
  set count 0
  foreach base $pipe_east_bases {
    if {$base eq "clk_core"} {
      incr count
    } else {
      incr count [llength [port_bits [lane_port $base 0 west]]]
    }
  }
  set lane_height [expr {$lane_rows * 0.27}]
  for {set lane 0} {$lane < 4} {incr lane} {
    set top [expr {(3 - $lane) * $lane_height + [side_pin_top $count]}]
    set west {}
    set east {}
    foreach base $pipe_east_bases {
      if {$base eq "clk_core"} {
        lappend west {}
        lappend east {}
        continue
      }
      lappend west {*}[port_bits [lane_port $base $lane west]]
      if {[string match res_* $base]} {
        lappend east {*}[port_bits [lane_port $base $lane east]]
      }
    }
    place_side_pins $west west $top
    place_side_pins $east east $top
  }
  place_side_pins clk_core west [expr {2 * $lane_height}]
  set controls {rst_n upd_valid upd_table upd_index upd_data scan_en evt_member_corr evt_member_uncorr}
  place_north_pins [north_order $controls $scan_chains] 2.0 [expr {$width - 2.0}]
}
