# usid_top routing on M2-M7 over the partitions, with repair at SS and FF

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock.tcl]
read_db $::env(TOP_BUILD)/4_cts.odb
set ::clock_tree_built 1
read_top_constraints

set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set setup_margin 10
set hold_margin 10

# The partitions block M1-M6 over their whole outline, so the top crosses them on M7 alone
set_routing_layers -signal M2-M7 -clock M2-M7

# The clock trunk and branches, which carry the tree's rule, stay on M7
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        lappend trunk_nets [$net getName]
    }
}
if {[info procs route_on_layer] ne ""} {
    route_on_layer M7 $trunk_nets
}

# Each hop and each bit of the result feedthrough, a net from one partition's pin to a pin at the same
# height across the channel, becomes one fixed M4 wire from pin to pin. The router otherwise drops vias
# onto the pins, 96 nm apart, and shorts neighbours there.
proc pin_shape {iterm} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    list [[$shape getTechLayer] getName] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
        [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]
}

set straight 0
foreach net [[ord::get_db_block] getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]] > 0 || [$net getWire] ne "NULL"} {
        continue
    }
    if {![[[[lindex $iterms 0] getInst] getMaster] isBlock] || ![[[[lindex $iterms 1] getInst] getMaster] isBlock]} {
        continue
    }
    lassign [pin_shape [lindex $iterms 0]] layer x1 y1 x2 y2
    lassign [pin_shape [lindex $iterms 1]] other_layer u1 v1 u2 v2
    if {$layer ne "M4" || $other_layer ne "M4" || $y1 != $v1 || $y2 != $v2} {
        continue
    }
    # The wire runs from the middle of the edge piece of one pin to that of the other: a pin may
    # reach further in along its own wire, so its edge, not its length, sets the end
    if {$x1 > $u1} {
        lassign [list $x1 $y1 $x2 $y2 $u1 $v1 $u2 $v2] u1 v1 u2 v2 x1 y1 x2 y2
    }
    set y [expr {($y1 + $y2) / 2}]
    set inset [ord::microns_to_dbu 0.042]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [[ord::get_db_tech] findLayer M4] FIXED
    $encoder addPoint [expr {$x2 - $inset}] $y
    $encoder addPoint [expr {$u1 + $inset}] $y
    $encoder end
    incr straight
}
puts "route: $straight nets between partitions laid as straight M4 wires"

# The remaining partition pins get a fixed stub straight out into the halo on the pin's own layer,
# where the router meets the net. A via on the pin itself lands too close to the partition's
# obstruction, and vias at one distance on neighbouring pins break spacing, so the stubs alternate
# between two lengths, 0.30 and 0.45 um on M4 at the sides and 0.08 and 0.12 um on M5 at the north
# and south edges. The M5 stubs end short of the supply vias on the first rail.
proc add_stubs {nets} {
    set count 0
    foreach net $nets {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            lassign [pin_shape $iterm] layer x1 y1 x2 y2
            if {$layer ni {M4 M5}} {
                continue
            }
            set x [expr {($x1 + $x2) / 2}]
            set y [expr {($y1 + $y2) / 2}]
            set track [expr {($layer eq "M4" ? $y : $x) / [ord::microns_to_dbu 0.096]}]
            set reach [ord::microns_to_dbu [lindex [dict get {M4 {0.30 0.45} M5 {0.08 0.12}} $layer] [expr {$track % 2}]]]
            if {$layer eq "M4" && $x1 == [$box xMin]} {
                set end [list [expr {$x1 - $reach}] $y]
            } elseif {$layer eq "M4" && $x2 == [$box xMax]} {
                set end [list [expr {$x2 + $reach}] $y]
            } elseif {$layer eq "M5" && $y2 == [$box yMax]} {
                set end [list $x [expr {$y2 + $reach}]]
            } elseif {$layer eq "M5" && $y1 == [$box yMin]} {
                set end [list $x [expr {$y1 - $reach}]]
            } else {
                continue
            }
            set wire [odb::dbWire_create $net]
            set encoder [odb::dbWireEncoder]
            $encoder begin $wire
            $encoder newPath [[ord::get_db_tech] findLayer $layer] FIXED
            $encoder addPoint $x $y
            $encoder addPoint {*}$end
            $encoder end
            incr count
            break
        }
    }
    return $count
}
set stubs [add_stubs [[ord::get_db_block] getNets]]
puts "route: $stubs partition pins given stubs"

# Global route. The last figure of the congestion report's Total row is the overflow, which must be 0.
with_output_to_variable text {global_route -congestion_report_file $reports/5_congestion.rpt -verbose}
puts $text
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $text -> overflow]} {
    fail "no total in the global route's report"
}
puts "route: global route overflow $overflow"
if {$overflow > 0} {
    fail "global routing overflows by $overflow, see $reports/5_congestion.rpt"
}

# Setup repair on global routes. Hold waits for extracted wires, because the estimates put the
# partitions' clock pins 15 to 40 ps later than the routed trunk on M7 brings them, and hold repair
# here padded over a thousand header inputs that needed nothing.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner $top_corners {
    puts [format "route: %s at global route, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# The router's own access to a partition pin can short a neighbour, and repairs reroute the nets of
# the cells they resize, stubs and all. Each net with a marker within a micron of a partition's
# edge gets its stub back and is routed again, twice at most.
proc edge_marker_nets {report} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    file delete $report
    drt::check_drc -output_file $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    set nets {}
    set reach [ord::microns_to_dbu 1.0]
    foreach {all sources x1 y1 x2 y2} [regexp -all -inline \
            {srcs:([^\n]*)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)} $text] {
        lassign [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}] x1 y1 x2 y2
        foreach box $boxes {
            lassign $box left bottom right top
            set inside [expr {$x2 > $left - $reach && $x1 < $right + $reach && $y2 > $bottom - $reach && $y1 < $top + $reach}]
            set on_edge [expr {min(abs($x1 - $left), abs($x2 - $right), abs($y1 - $bottom), abs($y2 - $top)) < $reach}]
            if {$inside && $on_edge} {
                foreach {kind name} [regexp -all -inline {net:(\S+)} $sources] {
                    set net [$block findNet $name]
                    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $nets} {
                        lappend nets $net
                    }
                }
            }
        }
    }
    return $nets
}

proc mend_edges {reports} {
    for {set round 1} {$round <= 2} {incr round} {
        set nets [edge_marker_nets $reports/5_edge_drc.rpt]
        if {![llength $nets]} {
            return
        }
        global_route -start_incremental
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        add_stubs $nets
        global_route -end_incremental
        detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
        puts "route: round $round routed [llength $nets] nets at partition edges again"
    }
}

# Detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1

mend_edges $reports

# Clock balance on wires extracted as sign-off extracts them. The layout tool's own extraction read
# the branches up to 8 ps later than sign-off at SS, and unevenly (run 033), so the balance reads
# OpenRCX's. Each branch's buffers take the sizes that bring its partition's port registers closest to
# the partitions' mean at SS and FF together, and the top's delay chain the length and sizes that
# bring its registers closest to their aim at both corners. Only the nets of cells that change or
# move are routed again.
set balance_corners {SS FF}
set branch_sizes {BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L \
    BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}

# The partitions' branches stay RVT, as the tree stage builds them
set partition_branch_sizes [lmap size $branch_sizes {string map {_L _R} $size}]
set branch_slew_limit 40.0

proc delay_before {iterm place} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    unset_dont_touch [get_nets [$net getName]]
    if {$held} {
        unset_dont_touch [get_cells [$load getName]]
    }
    set pin [get_pins [$load getName]/[[$iterm getMTerm] getName]]
    set delay [insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_L -location $place \
        -buffer_name clk_delay -net_name clk_delay]
    if {$held} {
        set_dont_touch [get_cells [$load getName]]
    }
    set delay [$block findInst [get_full_name $delay]]
    foreach net [list $net [[$delay findITerm Y] getNet]] {
        $net setSigType CLOCK
        set_dont_touch [get_nets [$net getName]]
    }
    set_dont_touch [get_cells [$delay getName]]
    return $delay
}

proc set_size {inst size} {
    set name [$inst getName]
    unset_dont_touch [get_cells $name]
    replace_cell $name $size
    set_dont_touch [get_cells $name]
}

# The buffers of a partition's branch, from its pin back to the trunk
proc branch_cells {name} {
    set cells {}
    set iterm [[[ord::get_db_block] findInst $name] findITerm clk_core]
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            fail "the clock branch of $name has no driver"
        }
        set inst [$driver getInst]
        if {![string match clk_* [$inst getName]] || [string match clk_root* [$inst getName]]
                || [string match clk_repeat_trunk* [$inst getName]]} {
            break
        }
        lappend cells $inst
        set iterm [$inst findITerm A]
    }
    return $cells
}

# The delay chain at the head of the top's branch, in order from the head
proc top_chain {} {
    set head ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clk_top\d+$} [$inst getName]]} {
            set head $inst
        }
    }
    if {$head eq ""} {
        fail "no head buffer on the top's clock branch"
    }
    set chain {}
    set inst $head
    while {1} {
        set next ""
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal] && [string match clk_*delay* [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            break
        }
        lappend chain $next
        set inst $next
    }
    list $head $chain
}

proc partition_time {name corner} {
    set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
    lassign [pin_timing $name/clk_core $corner] arrival slew
    list [expr {$arrival + [view_insertion $master $corner $slew]}] $slew
}

# Mean arrival at the top's registers at each corner
proc top_times {} {
    set times {}
    foreach corner $::balance_corners {
        set sum 0.0
        set count 0
        foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
            if {![get_property [$pin instance] is_macro]} {
                set sum [expr {$sum + [lindex [pin_timing [get_full_name $pin] $corner] 0]}]
                incr count
            }
        }
        lappend times [expr {$sum / $count}]
    }
    return $times
}

proc add_delay {head} {
    set place [lmap value [$head getLocation] {ord::dbu_to_microns $value}]
    set load [lindex [lmap iterm [[[$head findITerm Y] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    delay_before $load $place
}

proc drop_delay {inst} {
    unset_dont_touch [get_cells [$inst getName]]
    unset_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
    # An empty list would strip every buffer in the design
    remove_buffers [list [$inst getName]]
}

# The top's registers move with the end of its delay chain, so while the chain changes their mean
# is read there, with the offset to the registers measured on the last extraction
proc chain_end {} {
    lassign [top_chain] head chain
    set last [expr {[llength $chain] ? [lindex $chain end] : $head}]
    return [$last getName]/Y
}

proc measure_top_offsets {} {
    set ::top_offsets {}
    foreach corner $::balance_corners top [top_times] {
        lappend ::top_offsets [expr {$top - [lindex [pin_timing [chain_end] $corner] 0]}]
    }
}

proc quick_top_times {} {
    lmap corner $::balance_corners offset $::top_offsets {
        expr {[lindex [pin_timing [chain_end] $corner] 0] + $offset}
    }
}

proc partitions_mean {corner} {
    expr {[tcl::mathop::+ {*}[lmap name $::partitions {lindex [partition_time $name $corner] 0}]] \
        / [llength $::partitions]}
}

# Worst distance of the top's registers from their aim over both corners, with a shift at each
# corner for buffers yet to be inserted or removed. The aim is 4 ps past the partitions' mean. The
# header inputs count from the top's registers in the top's own timing, so a top early at FF costs
# them hold there, and the top's delay grows more from FF to SS than the partitions' does. Aimed at
# the mean itself, the chain left the top 4.1 ps early at FF and 0.8 ps of hold on the headers.
set top_lean 4.0
proc top_miss {{shift {0.0 0.0}}} {
    set worst 0.0
    foreach corner $::balance_corners top [quick_top_times] offset $shift {
        set worst [expr {max($worst, abs($top + $offset - [partitions_mean $corner] - $::top_lean))}]
    }
    return $worst
}

# Worst distance of a partition's registers from the targets over both corners, or far off where
# the slew at its pin breaks the limit at SS
proc branch_miss {name targets} {
    set miss 0.0
    foreach corner $::balance_corners target $targets {
        lassign [partition_time $name $corner] time slew
        if {$corner eq "SS" && $slew > $::branch_slew_limit} {
            return 1e6
        }
        set miss [expr {max($miss, abs($time - $target))}]
    }
    return $miss
}

proc report_times {label} {
    global partitions balance_corners
    set worst 0.0
    set top_worst 0.0
    foreach corner $balance_corners top [top_times] {
        set times [lmap name $partitions {lindex [partition_time $name $corner] 0}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "route: %s %s, partitions' registers %s ps, mean %.1f, top's %.1f" $corner $label \
            [join [lmap time $times {format %.1f $time}] " "] $mean $top]
        foreach time $times {
            set worst [expr {max($worst, abs($time - $mean))}]
        }
        set top_worst [expr {max($top_worst, abs($top - $mean - $::top_lean))}]
    }
    list $worst $top_worst
}

proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }
    return $places
}

# Legal placement, then the nets of every cell that is new, changed or moved since the places were
# taken are routed anew, with their stubs at the partitions' pins. Returns the number of cells that
# are new or moved.
proc route_changes {places changed} {
    global reports
    global_route -start_incremental
    detailed_placement
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]} {
            lappend touched $inst
        }
    }
    set nets {}
    foreach inst [concat $changed $touched] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                lappend nets $net
            }
        }
    }
    add_stubs [lsort -unique $nets]
    global_route -end_incremental
    detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
    mend_edges $reports
    llength $touched
}

# Sizes replace cells on wires already extracted, so their effect can be read at once. An inserted or
# removed buffer is not timed right until the next extraction, so the chain's length follows the
# step that its buffers measure, and each pass ends with a new route and extraction.
set block [ord::get_db_block]
# Partitions within a picosecond of their mean, and the top's registers within 8 ps of their aim,
# inside the balance that the specification asks of the port registers (section Clocks, resets and
# modes)
set balance_passes 6
set balance_tolerance 1.0
set top_tolerance 8.0
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
    balance_extract pass$pass
    lassign [report_times "pass $pass"] spread top_worst
    if {$spread <= $balance_tolerance && $top_worst <= $top_tolerance} {
        break
    }

    # The top's delay chain: its length in BUFx4 steps as they measure, and each cell's size, chosen
    # together. Sizes are timed on the wires as they stand. A change of length counts at the measured
    # step, since an inserted buffer is timed right only after the next extraction.
    measure_top_offsets
    set changed {}
    lassign [top_chain] head chain
    set steps {}
    foreach corner $balance_corners {
        set delays {}
        foreach inst $chain {
            if {[[$inst getMaster] getName] eq "BUFx4_ASAP7_75t_L"} {
                lassign [pin_timing [$inst getName]/A $corner] input
                lassign [pin_timing [$inst getName]/Y $corner] output
                lappend delays [expr {$output - $input}]
            }
        }
        if {![llength $delays]} {
            fail "no BUFx4 in the top's delay chain to measure a step on"
        }
        lappend steps [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
    set originals [lmap inst $chain {[$inst getMaster] getName}]
    set best ""
    for {set count -2} {$count <= 2} {incr count} {
        set kept [expr {[llength $chain] + min($count, 0)}]
        if {$kept < 1} {
            continue
        }
        foreach inst $chain size $originals {
            set_size $inst $size
        }
        set shift [lmap step $steps {expr {$count * $step}}]
        set miss [top_miss $shift]
        foreach inst [lrange $chain 0 [expr {$kept - 1}]] {
            set choice [list $miss [[$inst getMaster] getName]]
            foreach size $branch_sizes {
                set_size $inst $size
                set trial [top_miss $shift]
                if {$trial < [lindex $choice 0] - 0.3} {
                    set choice [list $trial $size]
                }
            }
            set_size $inst [lindex $choice 1]
            set miss [lindex $choice 0]
        }
        if {$best eq "" || $miss < [lindex $best 1] - 0.3} {
            set best [list $count $miss [lmap inst $chain {[$inst getMaster] getName}]]
        }
    }
    lassign $best best_count best_miss sizes
    foreach inst $chain size $sizes {
        set_size $inst $size
    }
    for {set i 0} {$i < $best_count} {incr i} {
        lappend changed [add_delay $head]
    }
    for {set i 0} {$i > $best_count} {incr i -1} {
        lassign [top_chain] head chain
        drop_delay [lindex $chain end]
    }
    lassign [top_chain] head chain
    puts [format "route: pass %d, top's delay chain %s (%+d), steps %s ps, %.1f ps from the partitions' mean expected" \
        $pass [join [lmap inst $chain {string map {_ASAP7_75t ""} [[$inst getMaster] getName]}] " "] $best_count \
        [join [lmap step $steps {format %.1f $step}] /] $best_miss]
    set changed [concat $changed [list $head] $chain]

    # Each partition's branch, its repeater's size and then its hub's, to the partitions' mean at each
    # corner. A branch within a picosecond stays, and another changes only for a gain of half of one,
    # since rerouting its nets moves it by about as much.
    set targets [lmap corner $balance_corners {partitions_mean $corner}]
    foreach name $partitions {
        set cells [branch_cells $name]
        set hub [lindex $cells end]
        set repeater [lindex $cells 0]
        set original [list [[$hub getMaster] getName] [[$repeater getMaster] getName]]
        set kept [branch_miss $name $targets]
        foreach inst [list $repeater $hub] {
            set current [[$inst getMaster] getName]
            set best [list [branch_miss $name $targets] $current]
            foreach size $partition_branch_sizes {
                set_size $inst $size
                set trial [branch_miss $name $targets]
                if {$trial < [lindex $best 0]} {
                    set best [list $trial $size]
                }
            }
            set_size $inst [lindex $best 1]
        }
        set miss [branch_miss $name $targets]
        if {$kept <= 1.0 || $miss > $kept - 0.5} {
            set_size $hub [lindex $original 0]
            set_size $repeater [lindex $original 1]
            set miss $kept
        } else {
            lappend changed $hub $repeater
        }
        puts [format "route: pass %d, %s branch %s then %s, %.1f ps from the partitions' mean" $pass $name \
            [[$hub getMaster] getName] [[$repeater getMaster] getName] $miss]
    }

    # Placement legal again, then every net of a cell that changed or moved is routed anew
    set moved [route_changes [cell_places] $changed]
    puts "route: pass $pass changed [llength [lsort -unique $changed]] cells and moved $moved"
}
if {$pass > $balance_passes} {
    balance_extract final
    report_times "after the balance"
}

# Repair on extracted wires where the layout tool offers it
if {[info procs repair_routed] ne ""} {
    repair_routed $setup_margin $hold_margin $reports/5_repair_drc.rpt
}

mend_edges $reports

# Hold on the header inputs at FF, read on OpenRCX's extraction. These paths start at the block's
# ports and count from the top's registers, and the repair above, which reads the layout tool's own
# extraction, left some of them under 3 ps at FF in sign-off, against more than 50 ps of setup at SS
# (run 033). Those repairs leave alone nets that carry the fixed stubs at the partitions' pins. A
# BUFx2 before the partition's pin pads each one under the floor.
set header_hold_floor 6.0
balance_extract headers
set places [cell_places]
set padded 0
foreach pin [get_pins {u_pipe*/hdr*}] {
    set path [lindex [find_timing_paths -path_delay min -through $pin -scenes FF -group_path_count 1] 0]
    if {$path eq "" || [get_property $path slack] >= $header_hold_floor} {
        continue
    }
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_L -buffer_name header_hold -net_name header_hold
    incr padded
}
set moved [route_changes $places {}]
puts "route: $padded header inputs padded for hold, $moved cells new or moved"

save_stage 5_route
