# gatesyn tools/synth.tcl TOP OUT_DIR SDC VT_LIST FILE...
lassign $argv top out sdc vt_list
set files [lrange $argv 4 end]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count 4

# Slow-corner libraries, the macros last because the first file sets the units
foreach vt $vt_list {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram7_256x34.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# DFFHQx4 has no scan twin, so every flop must be a DFFHQN that the scan swap
# can turn into an SDFH. The fractional cells crowd the pins.
set_dont_use {*DFFHQx4* *DFFLQ* *DFFASRHQN* *DHL* *DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers as written, so that the checks can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$files
read_sdc -read_dir /opt/signoff $sdc

# Clock gates stay even where an enable is constant. usid_clock_gate is the
# only module that instantiates one, as u_icg.
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -effort medium -stages $out/stages
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/netlist.v
