# Functional ECO on the routed top: the plan's old cone cells out, its new cells in, placed among
# locked cells and routed incrementally

source [file join [file dirname [info script]] .. top load.tcl]
source [file join [file dirname [info script]] .. top clock.tcl]
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_top_constraints
source $::env(ECO_PLAN)

set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M2-M7

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name in the routed top"
    }
    return $inst
}

proc find_or_make_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# The release's cells and their placement status, restored once the new cells are placed
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [$inst getPlacementStatus]
}
set cells_before [llength [$block getInsts]]

remove_fillers
global_route -start_incremental

# Nets that lose or gain pins lose their wires, so that the router lays them again
set rewire {}
foreach name $eco_touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set rewire $name 1
    }
}

# Old cones out
foreach name $eco_remove {
    odb::dbInst_destroy [find_inst $name]
}
set nets_removed 0
foreach name $eco_removed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset rewire $name
        incr nets_removed
    }
}
puts "eco: [llength $eco_remove] cells and $nets_removed nets removed"

# New cones in, each register's D pin moved to its new cone
set added {}
foreach cell $eco_add {
    lassign $cell name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        [$inst findITerm $pin] connect [find_or_make_net $net_name]
    }
    lappend added $inst
}
foreach {register net_name} $eco_roots {
    set iterm [[find_inst $register] findITerm D]
    $iterm disconnect
    $iterm connect [find_or_make_net $net_name]
}
global_connect
puts "eco: [llength $added] cells added"

# A first place for each new cell: the mean of its neighbours, the release's cells fixed and the new
# ones moving, in a few rounds
set neighbours {}
foreach inst $added {
    set list {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend list [$other getInst]
            }
        }
    }
    dict set neighbours $inst $list
}
set xs {}
set ys {}
foreach {register net_name} $eco_roots {
    lassign [[find_inst $register] getLocation] x y
    lappend xs $x
    lappend ys $y
}
set centre_x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
set centre_y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
foreach inst $added {
    $inst setLocation $centre_x $centre_y
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $added {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach other [dict get $neighbours $inst] {
            lassign [$other getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        }
    }
}
foreach inst $added {
    $inst setPlacementStatus PLACED
}

# Legal places for the new cells alone
proc lock_released {} {
    global released
    dict for {name status} $released {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL" && $status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
proc unlock_released {} {
    global released
    dict for {name status} $released {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus $status
        }
    }
}
lock_released
detailed_placement
unlock_released

# Sizes and buffers on the new cones only: the release's cells are held, and so are its nets but
# those that gained loads
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $rewire [$net getName]] && ![string match eco_* [$net getName]]} {
        lappend held $net [$net isDoNotTouch]
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
        lappend held $inst [$inst isDoNotTouch]
    }
}
foreach {object flag} $held {
    $object setDoNotTouch 1
}
# The new cones come from synthesis's wire estimates and ripple their carries through nine gates or
# so. The release's worst path has 32 ps at sign-off, so repair aims the new cones 40 ps past the
# clock on placement's estimates, which routing has bettered so far.
# The resizer shifts neighbours of a cell that it grows, dont_touch or not, so the release's cells stay
# locked through the repairs too.
lock_released
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -setup_margin 40
repair_timing -hold -skip_pin_swap -hold_margin 10
detailed_placement
unlock_released
foreach {object flag} $held {
    $object setDoNotTouch $flag
}

# Every net on a new cell is laid again, with those that lost pins
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set rewire [$net getName] 1
        }
    }
}
set rerouted 0
foreach name [dict keys $rewire] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: wires of $rerouted nets removed, [dict size $rewire] nets to route"
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner $top_corners {
    puts [format "eco: %s at global route, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
save_stage 5_eco_global

detailed_route -output_drc $reports/5_eco_route_drc.rpt -verbose 1

# Fill, checks and the hand-over files, as the release's finish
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
set new_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
        incr new_cells
    }
}
puts "eco: cells before [expr {$cells_before}], removed [llength $eco_remove], added $new_cells"
save_stage 6_final
write_verilog $::env(TOP_BUILD)/6_final.v

file delete $reports/6_drc.rpt
drt::check_drc -output_file $reports/6_drc.rpt
if {![file exists $reports/6_drc.rpt]} {
    fail "the checker wrote no $reports/6_drc.rpt"
}
set channel [open $reports/6_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
puts "eco: router markers $markers"

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/6_final.spef
report_corner_slack eco
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/6_final_hold.rpt
report_checks -path_delay max -to [get_pins u_counters.counts*/D] -group_path_count 5 -digits 1 > $reports/6_final_counters.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/6_final_drv.rpt

if {$markers > 0} {
    fail "$markers router markers, see $reports/6_drc.rpt"
}
