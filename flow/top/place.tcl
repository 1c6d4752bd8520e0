# usid_top placement, scan chains and timing at the slow corner

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] .. spares.tcl]
read_db $::env(TOP_BUILD)/2_pdn.odb
read_top_constraints

set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# The flop behind a port, through at most a few single-input cells
proc port_flop {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match *DF* $master] && [[$iterm getMTerm] getName] in {D QN}} {
                return $inst
            }
            set inputs [lmap other [$inst getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
            if {[llength $inputs] == 1 && [$iterm isOutputSignal]} {
                set next [[lindex $inputs 0] getNet]
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    error "no flop behind port $name"
}

# The slot handshake flops sit in the north-west corner, beside their pins
set die [$block getDieArea]
set corner_x [ord::microns_to_dbu 1.08]
set corner_y [expr {[$die yMax] - [ord::microns_to_dbu 1.35]}]
foreach name {bubble_gnt bubble_req} {
    set flop [port_flop $name]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] == 0 && [$box yMin] <= $corner_y && $corner_y < [$box yMax]} {
            $flop setOrient [$row getOrient]
            $flop setLocation $corner_x [$box yMin]
            $flop setPlacementStatus FIRM
            puts "place: [$flop getName] fixed at [ord::dbu_to_microns $corner_x] [ord::dbu_to_microns [$box yMin]]"
        }
    }
    set corner_y [expr {$corner_y - [ord::microns_to_dbu 0.27]}]
}

# Nets that run straight from one partition to another, the hops and the result feedthrough, carry
# no logic of the top. Repairs leave them alone, so that each stays one M4 wire across the channel and
# hold across it rests on the partitions' minimum delays.
set direct 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] < 2} {
        continue
    }
    set between 1
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            set between 0
        }
    }
    if {$between} {
        set_dont_touch [get_nets [$net getName]]
        incr direct
    }
}
puts "place: $direct nets between partitions left as they are"

# Global placement
set_routing_layers -signal M2-M7 -clock M2-M7
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# Spare groups, placed and locked before the chains are stitched, so that the chains take their
# flops. Their flops take clk_core or clk_ahb by the registers around them. The slot handshake flops
# are the top's parser-side port registers, whose rows to the edge stay clear.
set function_cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        incr function_cells
    }
}
insert_spares groups [spare_group_count $function_cells] clocks {clk_core clk_ahb} vt R \
    dont_use $::env(TOP_DONT_USE) ports [lmap name {bubble_gnt bubble_req} {[port_flop $name] getName}] \
    report $reports/spares.txt

# Scan chains by location
stitch_scan_chains

# Port buffers and repair. The fan-out limit is the flow's own, so that scan_en and the update
# bus get trees, and sign-off holds the design to Liberty's limits only.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set_max_fanout 24 [current_design]
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# Timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/3_place_drv.rpt
report_design_area > $reports/3_place_area.rpt

foreach clock {clk_core clk_ahb} {
    set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -path_group $clock] 0]
    puts "place: $clock setup slack [format %.1f [get_property $worst slack]] ps"
}
puts "place: WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"
puts "place: hold WNS [format %.1f [worst_slack -min]] ps"

# Utilization of the top's own rows, taps and endcaps aside
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy]}]
}
set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "place: cells %.0f um2 in %.0f um2 of rows, utilization %.1f%%" \
    [expr {$cell_area / $square}] [expr {$row_area / $square}] [expr {100.0 * $cell_area / $row_area}]]

save_stage 3_place
