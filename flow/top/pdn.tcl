# usid_top power grid: rails in the top's rows, M7 straps, an M8/M9 mesh, partitions joined on their M6 pins

source [file join [file dirname [info script]] load.tcl]
read_db $::env(TOP_BUILD)/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M7 pairs inside the edge columns and the central channel feed rows that no regular strap crosses
set block [ord::get_db_block]
set pipe [[$block findInst u_pipe0] getBBox]
set ecmp [[$block findInst u_ecmp] getBBox]
set die [$block getDieArea]
set columns [list [list 0 [$pipe xMin]] [list [$pipe xMax] [$ecmp xMin]] [list [$ecmp xMax] [$die xMax]]]

set column_width 0.288
set column_spacing 0.32

# Top rows and mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
dict with m7_straps {
    add_pdn_stripe -grid top -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach column $columns {
    lassign $column left right
    set middle [ord::dbu_to_microns [expr {($left + $right) / 2}]]
    set offset [expr {$middle - ($column_width + $column_spacing) / 2}]
    add_pdn_stripe -grid top -layer M7 -width $column_width -spacing $column_spacing -pitch 10.8 \
        -offset $offset -number_of_straps 1
}
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions, on the M7 straps that cross them. V6 cuts at the default pitch break the spacing rule
define_pdn_grid -macro -name partitions -cells {usid_pipe usid_ecmp} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_pdn
