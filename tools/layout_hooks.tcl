# laypnr settings that OpenROAD lacks, sourced by the layout stages after the constraints

# Repairs may swap a port's buffer for an inverter pair or drop it, and
# sign-off wants a buffer at every port
set_opt_config -keep_port_buffers 1

# Setup repair goes by the worst end, and stops when that one gains no more;
# the ends that it can still close are then closed too. The feed-through
# ports of the ECMP partition were the worst end, and its register paths
# stayed 1.5 ps short of the period in its timing view.
set_opt_config -close_reachable 1

# The tree builder spends skew on timing unless -max_skew bounds it. The
# split clock gates drive their registers as leaves, with no buffer below.
proc clock_tree_options {leaf_gates} {
  if {[llength $leaf_gates]} {
    set_cts_config -leaf_gates $leaf_gates
  }
  return {-max_skew 20}
}

# Repair on extracted wires after detailed routing, routing again what it
# changes and taking back a round that loses
proc repair_routed {setup_margin hold_margin drc_report} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -repair_args {-skip_pin_swap} -route_args [list -output_drc $drc_report]
}

# The incremental placement can stall above its overflow target (GPL-1010),
# and legalization then pays for the overlap in timing and routes. The
# ECMP's stopped at 0.19 against 0.10 and overflowed M6 at global route; a
# second run from where it stopped reached 0.0996.
proc place_incremental {density} {
  with_output_to_variable text {global_placement -timing_driven -incremental -density $density}
  puts $text
  if {[string match *GPL-1010* $text]} {
    puts "incremental placement stopped above its target, placing again"
    global_placement -timing_driven -incremental -density $density
  }
}
