# usid_pipe: settings

set macro_masters {fakeram7_256x34}
set utilization 0.54
set core_rows 200
# Port registers whose rows to the edge the spare groups keep clear
set spare_port_groups {header result}
set scan_chains 10

# M5 straps centred on the width, 2.4 um from either edge. From 0.3 um the
# last strap stood 4.9 um short of the east edge, and the port buffers there
# dropped 1.0% through the M2 rails.
set m5_strap_offset 2.412

# One row of six macros across the middle, in back-to-back pairs. The outer
# pins face the index logic to the west and the correction to the east, and
# the inner ones face channels wide enough for rows with taps. The pairs
# start seven straps apart, each 1 um plus the halo past an M5 strap, so
# that every row beside a macro has a strap within 2 um. The core's straps
# stop at the halo, and rows by the macros' ends drew their current along
# the M2 rails for 0.52% of drop. A mirrored macro abuts its partner.
proc place_level_macros {width} {
  global core_rows pdn_m5 macro_halo
  set macro_width 8.93
  set macro_height 42.0
  set pitch [dict get $pdn_m5 pitch]
  set offset [dict get $pdn_m5 offset]
  set step 7
  set block_width [expr {2 * $step * $pitch + 2 * $macro_width}]
  set first [expr {round((($width - $block_width) / 2 - $offset - 1.0 - $macro_halo) / $pitch)}]
  set y [on_track [expr {($core_rows * 0.27 - $macro_height) / 2}] 0.012]
  set macros [lsort -command compare_names [macro_instances]]
  if {[llength $macros] != 6} {
    fail "expected six action macros, found [llength $macros]"
  }
  foreach inst $macros orient {R0 MY R0 MY R0 MY} pair {0 0 1 1 2 2} {
    set x [on_track [expr {$offset + ($first + $pair * $step) * $pitch + 1.0 + $macro_halo}] 0.012]
    if {$orient eq "MY"} {
      set x [expr {$x + $macro_width}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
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
