# Routing, fill and the abstract for the top

set corners {SS FF}
source flow/common.tcl
source flow/port_balance.tcl
read_stage cts
read_constraints
set_routing_layers -signal M2-M6 -clock M2-M6

# The platform holds back a quarter of every layer for detailed routing.
# On the pipe that left 387 tracks over, on gcell edges in the strips south
# and north of the macro row, which carry the east-west wires that do not
# cross the macros on M6, and over the macros by their pin edges. A
# twentieth leaves none, and the detailed route still ends clean.
set_global_routing_layer_adjustment M2-M6 0.05

# M6 has no pins to reach, and over the ECMP's macros it is the only layer
# for east-west wires. The feed-through band of lane 0 crosses there on
# every M6 track, one or two over the twentieth held back.
if {$design eq "usid_ecmp"} {
  set_global_routing_layer_adjustment M6 0
}

set rules $platform/rcx_patterns.rules
set setup_margin 20
set hold_margin 10
set out $build/route
file mkdir $out

# Global route. The last figure of the report's Total row is the overflow,
# which stops the run here.
with_output_to_variable text {global_route -congestion_report_file $out/congestion.rpt -verbose}
puts $text
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $text -> overflow]} {
  fail "no total in the global route's congestion report"
}
set report [open $out/overflow.txt w]
puts $report "global route overflow $overflow"
close $report
if {$overflow > 0} {
  fail "global routing overflows by $overflow, see $out/congestion.rpt"
}

# Constraints again, with the budgets counted from the mean arrival on the
# global routes. Picked from the tree stage's estimate, the reference
# register ran 12 ps ahead of the routed mean, and the result outputs
# seemed 10 ps short.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints
estimate_parasitics -global_routing

# Hold padding on port inputs. Hold repair pads a port register's input in
# whole buffers, 11 to 16 ps at FF that cost 28 to 40 ps at SS, so a path
# that is short of setup at SS often carries more delay than hold at FF
# needs. Each round takes one step on each such path, a buffer out, a BUFx4
# down to BUFx2, or RVT to LVT, wherever hold at FF keeps the floor.
proc hold_slack_at {endpoint} {
  set path [lindex [find_timing_paths -to $endpoint -path_delay min -corner FF] 0]
  expr {$path eq "" ? -1e9 : [get_property $path slack]}
}

proc trim_hold_padding {setup_floor hold_floor} {
  set changes 0
  foreach port [get_ports * -filter "direction == input"] {
    if {[string match clk_* [get_full_name $port]]} {
      continue
    }
    set setup_path [lindex [find_timing_paths -through $port -path_delay max -corner SS] 0]
    set hold_path [lindex [find_timing_paths -through $port -path_delay min -corner FF] 0]
    if {$setup_path eq "" || $hold_path eq "" || [get_property $setup_path slack] >= $setup_floor} {
      continue
    }
    set endpoint [get_property $hold_path endpoint]
    set hold [get_property $hold_path slack]
    if {$hold < $hold_floor} {
      continue
    }

    # Hold buffers on the path, each with its delay at FF
    set buffers {}
    set input_arrival ""
    foreach point [get_property $hold_path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {[regexp {^hold\d+/A$} $name]} {
        set input_arrival [get_property $point arrival]
      } elseif {[regexp {^(hold\d+)/Y$} $name -> inst] && $input_arrival ne ""} {
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        if {[llength $loads] == 1} {
          lappend buffers [list $inst [expr {[get_property $point arrival] - $input_arrival}]]
        }
      }
    }

    # A whole buffer, then a smaller one, then a faster one
    set done 0
    foreach entry [lsort -real -index 1 $buffers] {
      lassign $entry inst delay
      if {$hold - $delay - 1.0 >= $hold_floor} {
        remove_buffers $inst
        set done 1
        break
      }
    }
    foreach {from to} {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L
        BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L
        BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L} {
      if {$done} {
        break
      }
      foreach entry $buffers {
        set inst [lindex $entry 0]
        if {[get_property [get_cells $inst] ref_name] ne $from} {
          continue
        }
        replace_cell $inst $to
        if {[hold_slack_at $endpoint] >= $hold_floor} {
          set done 1
          break
        }
        replace_cell $inst $from
      }
    }
    incr changes $done
  }
  return $changes
}

# Repair on global routes
report_corner_slack $out/slack_global.txt
global_route -start_incremental

# Port registers over 6 ps from their mean, moved or sized toward it, and
# the delay at the root sized to the partitions' aim (see
# flow/port_balance.tcl), ahead of repair; the budgets are counted again
balance_port_registers $design 6.0 2.5 20.0 4 2 $out/port_balance.txt
trim_root_delay $design $port_insertion_aim $out/port_balance.txt
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing

# Scan hops from output port registers. The register's QN drives the
# inverter and buffer ahead of the port and the next SI, and hold repair
# left these hops at 5 ps at FF, since a buffer there loads the output's
# path. A buffer at the SI pin alone gives the hop about 11 ps at FF.
set scan_hop_buffer BUFx2_ASAP7_75t_R
set hops 0
foreach port [get_ports * -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $port]
  set nets {}
  for {set depth 0} {$depth < 3 && $net ne ""} {incr depth} {
    lappend nets $net
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set inputs [get_pins -quiet -of_objects [get_cells -quiet -of_objects $driver] -filter "direction == input"]
    set net [expr {[llength $inputs] == 1 ? [get_nets -quiet -of_objects $inputs] : ""}]
  }
  foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "SI"} {
      continue
    }
    set hold_path [lindex [find_timing_paths -to $pin -path_delay min -corner FF] 0]
    if {$hold_path ne "" && [get_property $hold_path slack] < $hold_margin} {
      insert_buffer -buffer_cell $scan_hop_buffer -load_pins $pin -buffer_name scan_hop -net_name scan_hop
      incr hops
    }
  }
}
puts "route: $hops scan hops from output port registers buffered"

repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set trimmed 0
for {set round 0} {$round < 4} {incr round} {
  set changes [trim_hold_padding $setup_margin 8]
  incr trimmed $changes
  if {$changes == 0} {
    break
  }
  estimate_parasitics -global_routing
}
puts "route: $trimmed steps off the hold padding of port inputs"

# Enables of clock gates from a port, on the port's own buffer. S1's gates
# take their enable from hdr_valid, which the budget brings 222 ps before
# the next edge at the mean arrival, and they see the clock a gate delay
# before their registers. Repair left them three BUFx12f from the pin, 77
# ps, and they missed by 12 ps at sign-off; two deep took 65 ps and still
# missed by 6 ps after routing. The port's buffer drives them all in about
# 35 ps.
proc repeater_chain {net} {
  set nets {}
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    lappend nets $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $nets
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return {}
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}

set block [ord::get_db_block]
set shallow 0
set left {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm ENA]
  set nets [repeater_chain [$pin getNet]]
  set repeaters [expr {[llength $nets] - 1}]
  if {$repeaters <= 1} {
    continue
  }
  set inversions 0
  foreach net [lrange $nets 0 [expr {$repeaters - 2}]] {
    set driver [[$net getFirstOutput] getInst]
    lappend left $driver
    if {[string match INV* [[$driver getMaster] getName]]} {
      incr inversions
    }
  }
  if {$inversions % 2} {
    continue
  }
  $pin disconnect
  $pin connect [lindex $nets [expr {$repeaters - 1}]]
  incr shallow
}
set removed 0
foreach repeater [lsort -unique $left] {
  set output [$repeater getFirstOutput]
  if {[llength [[$output getNet] getITerms]] == 1 && ![llength [[$output getNet] getBTerms]]} {
    set net [$output getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "route: $shallow clock gate enables moved onto their port's buffer, $removed repeaters left unloaded and removed"
estimate_parasitics -global_routing
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slack $out/slack_repaired.txt

# Detailed route
detailed_route -output_drc $out/drc_route.rpt -verbose 1
if {[info procs repair_routed] ne ""} {
  repair_routed $setup_margin $hold_margin $out/drc_repair.rpt
}

# Fill. The fillers carry only the rails, so no wire moves.
set fillers {}
foreach vt {R L} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Router's checker, afresh; the report must exist and hold no marker
file delete $out/drc.rpt
drt::check_drc -output_file $out/drc.rpt
if {![file exists $out/drc.rpt]} {
  fail "the checker wrote no $out/drc.rpt"
}
set channel [open $out/drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
set report [open $out/drc.txt w]
puts $report "router markers $markers"
close $report
if {$markers > 0} {
  fail "$markers router markers, see $out/drc.rpt"
}

# Written before extraction, which drops the router's patches
write_stage route
write_def $out/route.def
write_verilog $out/netlist.v

# Timing on extracted wires
extract_parasitics -ext_model_file $rules
write_spef $out/route.spef
read_spef $out/route.spef
report_corner_slack $out/slack.txt
report_insertion $out/clock.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout input_pin} > $out/paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.txt
report_design_area > $out/area.txt
