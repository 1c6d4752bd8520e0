# usid_ecmp: settings

set macro_masters {fakeram7_256x32}
set utilization 0.52
set lane_rows 216
set core_rows [expr {4 * $lane_rows}]
# Port registers whose rows to the edge the spare groups keep clear
set spare_port_groups {feedthrough_in feedthrough_out}
set scan_chains 6

# Four lanes stacked north to south, lane 0 at the top. In each lane the
# four macros stand upright in two back-to-back pairs, level with the middle
# of the lane, so that every pin edge faces a column of logic. Keep them
# upright: turned on their side, their M4 pins can only be reached by vias
# whose pads short the next pin.
#
# The core's M5 straps stop at the macros' halo, and rows more than 4 um from
# a strap drew their current through the M2 rails, for 0.7% of drop. Each
# pair therefore starts just past a strap, at the second and the eighth, so
# that every column holds a strap within 2 um of each of its ends.
# The R0 macro of each pair had one core strap of each net over it, 3.3 um
# from its west edge and 4.9 um from its east edge, and its M4 supply bars
# drew their current that far (0.504% of drop on VSS). Straps of the
# macros' own at half the core's pitch bring every point of a bar within
# 1.4 um of a strap of each net.
set macro_m5_straps {orients {R0 MY} pitch 2.7}

proc place_level_macros {width} {
  global lane_rows pdn_m5 macro_halo
  set macro_width 8.36
  set macro_height 42.0
  set lane_height [expr {$lane_rows * 0.27}]
  set pitch [dict get $pdn_m5 pitch]
  set offset [dict get $pdn_m5 offset]
  set orient {R0 MY R0 MY}
  foreach inst [macro_instances] {
    if {![regexp {u_lane(\d)\.u_member(\d)} [$inst getName] -> lane member]} {
      fail "macro [$inst getName] belongs to no lane"
    }
    set bottom [expr {(3 - $lane) * $lane_height}]
    set y [on_track [expr {$bottom + ($lane_height - $macro_height) / 2}] 0.012]
    set strap [lindex {1 7} [expr {$member / 2}]]
    set x [on_track [expr {$offset + $strap * $pitch + 1.0 + $macro_halo}] 0.012]
    set x [expr {$x + ($member % 2) * $macro_width}]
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
