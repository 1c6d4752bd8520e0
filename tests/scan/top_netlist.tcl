# Netlist of a placed or routed top, written from its DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PARTITION_LEFS) {
    read_lef $lef
}
read_def $::env(TOP_DEF)

set block [ord::get_db_block]
if {[$block getName] ne "usid_top"} {
    error "$::env(TOP_DEF) holds [$block getName], not usid_top"
}
write_verilog $::env(TOP_NETLIST)
puts "netlist: [llength [$block getInsts]] instances written to $::env(TOP_NETLIST)"
