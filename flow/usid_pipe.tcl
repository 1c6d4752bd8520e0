# usid_pipe: settings

set macro_masters {fakeram7_256x34}
set utilization 0.54
set core_rows 200
set scan_chains 10

# One row of six macros across the middle, in back-to-back pairs. The outer
# pins face the index logic to the west and the correction to the east, and
# the inner ones face channels wide enough for rows with taps.
proc place_level_macros {width} {
  global core_rows
  set macro_width 8.93
  set macro_height 42.0
  set channel 16.2
  set block_width [expr {6 * $macro_width + 2 * $channel}]
  set x [expr {0.054 * round(($width - $block_width) / 2 / 0.054)}]
  set y [expr {0.27 * round(($core_rows * 0.27 - $macro_height) / 2 / 0.27)}]
  set macros [lsort -command compare_names [macro_instances]]
  if {[llength $macros] != 6} {
    fail "expected six action macros, found [llength $macros]"
  }
  foreach inst $macros orient {R0 MY R0 MY R0 MY} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    set x [expr {$x + $macro_width + ($orient eq "MY" ? $channel : 0)}]
  }
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

# Headers on the west edge, the hop and result ports on the east edge in the
# order the ECMP lane repeats, and the top's control ports on the north edge
proc place_level_pins {width} {
  global pipe_east_bases scan_chains
  set west [ports_in_order {hdr_valid hdr_meta hdr_dst hdr_key}]
  place_side_pins $west west [side_pin_top [llength $west]]
  set east [ports_in_order $pipe_east_bases]
  place_side_pins $east east [side_pin_top [llength $east]]
  set controls {rst_n upd_valid upd_table upd_index upd_data scan_en
    evt_local_corr evt_local_uncorr evt_wide_corr evt_wide_uncorr evt_protocol}
  place_north_pins [north_order $controls $scan_chains] 2.0 [expr {$width - 2.0}]
}
