# usid_top power grid: rails in the top's rows, M7 straps, an M8/M9 mesh, partitions joined on their
# M6 pins, and the supply pins where the bumps land on M9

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
define_pdn_grid -name top -voltage_domains CORE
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
# A partition's current reaches its M6 supply pins in the middle of the partition, and the regular
# pitch leaves the nearest strap of each net 5.4 um away along the pin from the pipes' middle. A pair
# of its own crosses the four pipes there; no north pin may stand under it.
set pipe_middle [ord::dbu_to_microns [expr {([$pipe xMin] + [$pipe xMax]) / 2}]]
dict with m7_straps {
    set middle_left [expr {$pipe_middle - ($width + $spacing) / 2 - $width / 2}]
    set middle_right [expr {$pipe_middle + ($width + $spacing) / 2 + $width / 2}]
    add_pdn_stripe -grid top -layer M7 -width $width -spacing $spacing -pitch $pitch \
        -offset [expr {$pipe_middle - ($width + $spacing) / 2}] -number_of_straps 1
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            if {$x > $middle_left - 0.162 && $x < $middle_right + 0.162} {
                fail "pin [$bterm getName] at $x um stands under the M7 pair over the pipes' middle"
            }
        }
    }
}
dict with mesh_straps {
    add_pdn_stripe -grid top -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset
    add_pdn_stripe -grid top -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions, on the M7 straps that cross them. V6 cuts at the default pitch break the spacing rule
define_pdn_grid -macro -name partitions -cells {usid_pipe usid_ecmp} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# Bumps on a square array, VDD and VSS alternating like a checkerboard, centred on the die. Each
# net's supply pins are the pieces of its M9 straps under its bumps' pads.
proc strap_boxes {net layer} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                continue
            }
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

set pitch [ord::microns_to_dbu [dict get $bumps pitch]]
set pad [ord::microns_to_dbu [dict get $bumps pad]]
set columns [expr {[$die dx] / $pitch}]
set rows [expr {[$die dy] / $pitch}]
set x0 [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $pitch) / 2}]
set y0 [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $pitch) / 2}]
set pad_count [dict create VDD 0 VSS 0]
set pin_count [dict create VDD 0 VSS 0]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps [strap_boxes $net M9]
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq ""} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            if {[lindex {VDD VSS} [expr {($i + $j) % 2}]] ne $name} {
                continue
            }
            set cx [expr {$x0 + $i * $pitch}]
            set cy [expr {$y0 + $j * $pitch}]
            set left [expr {$cx - $pad / 2}]
            set right [expr {$cx + $pad / 2}]
            set bottom [expr {$cy - $pad / 2}]
            set top [expr {$cy + $pad / 2}]
            set found 0
            foreach box $straps {
                lassign $box xl yl xh yh
                set xl [expr {max($xl, $left)}]
                set xh [expr {min($xh, $right)}]
                set yl [expr {max($yl, $bottom)}]
                set yh [expr {min($yh, $top)}]
                if {$xh - $xl < [ord::microns_to_dbu 1.0] || $yh - $yl <= 0} {
                    continue
                }
                odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M9] $xl $yl $xh $yh
                dict incr pin_count $name
                set found 1
            }
            if {!$found} {
                fail "bump $name at [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] lands on no M9 strap of its net"
            }
            dict incr pad_count $name
        }
    }
    $bpin setPlacementStatus FIRM
}
puts "pdn: bumps at [dict get $bumps pitch] um, pads of [dict get $bumps pad] um:\
 VDD [dict get $pad_count VDD] bumps on [dict get $pin_count VDD] strap pieces,\
 VSS [dict get $pad_count VSS] bumps on [dict get $pin_count VSS] strap pieces"

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_pdn
