# Global placement, scan chains by location, and placement again

source flow/common.tcl
source flow/scan_stitch.tcl
source flow/spares.tcl
source flow/port_registers.tcl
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

# Spare groups, placed and locked before the chains are stitched, so that
# the chains take their flops
set function_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr function_cells
  }
}
set port_registers {}
dict for {name entry} [port_register_pins "" $design] {
  if {[lindex $entry 0] in $spare_port_groups} {
    lappend port_registers $name
  }
}
insert_spares groups [spare_group_count $function_cells] clocks clk_core vt R \
  dont_use $dont_use_cells ports $port_registers report $build/global/spares.txt
stitch_scan_chains $scan_chains $build/global/scan_chains.txt

if {[info procs place_incremental] ne ""} {
  place_incremental $place_density
} else {
  global_placement -timing_driven -incremental -density $place_density
}

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/global/paths.txt
report_wns > $build/global/slack.txt
report_tns >> $build/global/slack.txt

write_verilog $build/global/netlist.v
write_stage global
