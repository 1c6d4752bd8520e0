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

# Clock balance on extracted wires. The estimates before routing price long clock wires high, and
# more so the top's own tree, which reaches 100 um west of the root: once routed, its registers came
# out 37 ps early at SS, and the ECMP's 20 ps earlier than pipe 3's. So delay buffers go in, or come
# out, on the routed tree, on a partition's branch just before its pin and at the head of the top's
# branch, until each is within half a buffer of the latest partition, and only the nets of those
# cells are routed again.
proc extract {} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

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

set block [ord::get_db_block]
extract
set balance [clock_balance SS]
set step ""
foreach inst [$block getInsts] {
    if {[string match clk_top_delay* [$inst getName]]} {
        lassign [pin_timing [$inst getName]/A SS] input
        lassign [pin_timing [$inst getName]/Y SS] output
        if {$step eq "" || $output - $input < $step} {
            set step [expr {$output - $input}]
        }
    }
}
if {$step eq ""} {
    fail "the top's clock branch has no delay buffers"
}
set latest [tcl::mathfunc::max {*}[lmap name $partitions {lindex [dict get $balance pins $name] 2}]]
global_route -start_incremental
set touched {}
set added 0
foreach name $partitions {
    set time [lindex [dict get $balance pins $name] 2]
    set count [expr {int(round(($latest - $time) / $step))}]
    set iterm [[$block findInst $name] findITerm clk_core]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    set place [lmap value [$driver getLocation] {ord::dbu_to_microns $value}]
    for {set i 0} {$i < $count} {incr i} {
        lappend touched [delay_before $iterm $place]
    }
    if {$count} {
        lappend touched $driver
    }
    set added [expr {$added + $count}]
    puts [format "route: %s registers %.1f ps at SS on extracted wires, %d delay buffers added" $name $time $count]
}
set target [expr {[dict get $balance partitions] + $added * $step / [llength $partitions]}]
set count [expr {int(round(($target - [dict get $balance top]) / $step))}]
puts [format "route: top's registers %.1f ps early at SS, %+d delay buffers of %.1f ps" \
    [expr {$target - [dict get $balance top]}] $count $step]
set top_head ""
foreach inst [$block getInsts] {
    if {[regexp {^clk_top\d+$} [$inst getName]]} {
        set top_head $inst
    }
}
set place [lmap value [$top_head getLocation] {ord::dbu_to_microns $value}]
for {set i 0} {$i < $count} {incr i} {
    set load [lindex [lmap iterm [[[$top_head findITerm Y] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    lappend touched [delay_before $load $place]
}
for {set i 0} {$i > $count} {incr i -1} {
    set next ""
    foreach iterm [[[$top_head findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match clk_*delay* [[$iterm getInst] getName]]} {
            set next [$iterm getInst]
        }
    }
    if {$next eq ""} {
        break
    }
    unset_dont_touch [get_cells [$next getName]]
    unset_dont_touch [get_nets [[[$next findITerm Y] getNet] getName]]
    # An empty list would strip every buffer in the design
    remove_buffers [list [$next getName]]
}
lappend touched $top_head
detailed_placement

foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
mend_edges $reports
extract
set balance [clock_balance SS]
set times [lmap name $partitions {lindex [dict get $balance pins $name] 2}]
puts [format "route: after the change the partitions' registers are at %.1f to %.1f ps at SS, the top's at %.1f" \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [dict get $balance top]]

# Repair on extracted wires where the layout tool offers it
if {[info procs repair_routed] ne ""} {
    repair_routed $setup_margin $hold_margin $reports/5_repair_drc.rpt
}

mend_edges $reports

save_stage 5_route
