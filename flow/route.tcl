# Routing, fill and the abstract for the top

set corners {SS FF}
source flow/common.tcl
read_stage cts
read_constraints
set_routing_layers -signal M2-M6 -clock M2-M6

# The platform holds back a quarter of every layer for detailed routing.
# On the pipe that left 387 tracks over, on gcell edges in the strips south
# and north of the macro row, which carry the east-west wires that do not
# cross the macros on M6, and over the macros by their pin edges. A
# twentieth leaves none, and the detailed route still ends clean.
set_global_routing_layer_adjustment M2-M6 0.05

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

# Repair on global routes
report_corner_slack $out/slack_global.txt
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
