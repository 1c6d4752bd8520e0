# Global placement, scan chains by location, and placement again

source flow/common.tcl
source flow/scan_stitch.tcl
read_stage scan
read_constraints
set_routing_layers -signal M2-M6 -clock M2-M6

# Outputs drive 10 fF beyond the pin, which a BUFx2 takes 60 ps to charge
buffer_ports -inputs
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_L

# The chains follow the flops' places after the first placement, and the
# second one pulls each chain together
global_placement -timing_driven -density $place_density
file mkdir $build/global
stitch_scan_chains $scan_chains $build/global/scan_chains.txt
global_placement -timing_driven -incremental -density $place_density

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/global/paths.txt
report_wns > $build/global/slack.txt
report_tns >> $build/global/slack.txt

write_verilog $build/global/netlist.v
write_stage global
