# Floorplan and scan targets of each level, and the files each is read from

set target_common {
  chain_flops 600
  slvt_share 25.0
  aspect 1.25
  channel 12.0
}

# Pin edges from the interface specification; the first matching pattern wins
set target_levels {
  usid_pipe {
    def build/usid_pipe/place/place.def
    netlist build/usid_pipe/synth/netlist.v
    views {}
    utilization {54.0 1.0}
    chains 10
    top_layer M6
    routing_scripts {flow/global.tcl flow/place.tcl}
    pin_edges {
      clk_core east
      hdr_* west
      ecmp_* east
      res_* east
      rst_n north
      upd_* north
      evt_* north
      scan_* north
    }
  }
  usid_ecmp {
    def build/usid_ecmp/place/place.def
    netlist build/usid_ecmp/synth/netlist.v
    views {}
    utilization {52.0 1.0}
    chains 6
    top_layer M6
    routing_scripts {flow/global.tcl flow/place.tcl}
    pin_edges {
      clk_core west
      hop[0-3]_* west
      in[0-3]_* west
      res[0-3]_* east
      rst_n north
      upd_* north
      evt_* north
      scan_* north
    }
  }
  usid_top {
    def build/usid_top/3_place.def
    netlist {}
    views {build/usid_top/views/usid_pipe.lef build/usid_top/views/usid_ecmp.lef}
    chains 4
    top_layer M7
    routing_scripts {flow/top/place.tcl}
    floorplan_script flow/top/floorplan.tcl
    pipes {u_pipe0 u_pipe1 u_pipe2 u_pipe3}
    pin_edges {
      clk_core north
      clk_ahb north
      rst_core_n north
      rst_ahb_n north
      hdr[0-3]_* west
      bubble_req west
      bubble_gnt west
      res[0-3]_* east
      ahb_* north
      irq north
      scan_* north
    }
  }
}

# CI places the top in a build folder of its own, on the partitions'
# placement views
if {[info exists ::env(TARGET_TOP_BUILD)] && $::env(TARGET_TOP_BUILD) ne ""} {
  set top_build $::env(TARGET_TOP_BUILD)
  dict set target_levels usid_top def $top_build/3_place.def
  dict set target_levels usid_top views [list $top_build/views/usid_pipe.lef $top_build/views/usid_ecmp.lef]
}

# The gap between the partitions and the north edge is the strip that holds
# the top's own logic (specification, section Floorplan), so it is measured
# but not held to the channel limit.
set target_open_sides {north}

# Flops of these modules, by the register that forms their stages
set reset_sync_module {usid_reset_sync chain}
set macro_hold_module {usid_macro_hold (?:rst_pin_n|rst_low|armed|hold)}
set sync_module {usid_sync meta}
