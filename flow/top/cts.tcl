# usid_top clock trees: the clk_core trunk and branches to the partitions, and trees for the top's registers

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock.tcl]
read_db $::env(TOP_BUILD)/3_place.odb
read_top_constraints

set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -clock -layer M5

set clock_buffer BUFx12_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L

# The partitions' branches are RVT. The top's registers hang behind a chain of LVT delay buffers,
# whose delay grows more from FF to SS than the partitions' long branch wires and trees do, and the
# slower flavour in the branches makes up that difference (run 033).
set branch_buffer BUFx12_ASAP7_75t_R
set setup_margin 10
set hold_margin 10

proc um {value} {
    ord::dbu_to_microns $value
}

# The output net of a buffer placed by hand, which joins the clock network. Repairs later leave such
# buffers and nets alone, since they would treat the nets as data and buffer them.
set hand_placed {}
proc output_net {inst} {
    set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
    set net [[$db_inst findITerm Y] getNet]
    $net setSigType CLOCK
    lappend ::hand_placed $db_inst
    return $net
}

proc balance_gap {corner} {
    estimate_parasitics -placement
    set balance [clock_balance $corner]
    expr {[dict get $balance partitions] - [dict get $balance top]}
}

# Rows that the floorplan left in the central channel, as windows of {bottom top} in um
set pipe_box [[$block findInst u_pipe0] getBBox]
set ecmp_box [[$block findInst u_ecmp] getBBox]
set windows {}
foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
    set box [$row getBBox]
    if {[$box xMin] < [$pipe_box xMax] || [$box xMax] > [$ecmp_box xMin] || [$box yMax] > [$ecmp_box yMax]} {
        continue
    }
    set low [um [$box yMin]]
    set high [um [$box yMax]]
    if {[llength $windows] && abs([lindex $windows end 1] - $low) < 0.001} {
        lset windows end 1 $high
    } else {
        lappend windows [list $low $high]
    }
}
if {![llength $windows]} {
    fail "the central channel has no rows for the clock buffers"
}

# A point in the channel window nearest to y, the k-th row up from its middle
proc window_place {y k} {
    global windows channel_x
    set best ""
    foreach window $windows {
        set middle [expr {([lindex $window 0] + [lindex $window 1]) / 2}]
        if {$best eq "" || abs($middle - $y) < abs($best - $y)} {
            set best $middle
        }
    }
    list $channel_x [expr {$best + 0.27 * $k}]
}

# clk_core enters on the north edge above the central channel. The root buffer sits under the port.
set die [$block getDieArea]
set port_box [[$block findBTerm clk_core] getBBox]
set channel_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_y [expr {[um [$die yMax]] - 1.0}]
set root [insert_buffer -net clk_core -buffer_cell $clock_buffer -location [list $channel_x $root_y] \
    -buffer_name clk_root -net_name clk_trunk]
set trunk [output_net $root]

# Hub at the midpoint of the partitions' clock pins. Each branch has two buffers, the first at the hub
# and the second in the window nearest the middle of a branch longer than 40 um, else at the hub too,
# so that every branch passes the same cells and no stretch of wire is long enough for the estimates
# before routing to stray far from the routed delay.
set pin_ys {}
foreach name $partitions {
    set box [[[$block findInst $name] findITerm clk_core] getBBox]
    dict set pin_ys $name [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set hub_y [expr {([tcl::mathfunc::min {*}[dict values $pin_ys]] + [tcl::mathfunc::max {*}[dict values $pin_ys]]) / 2}]
set branches {}
set repeaters {}
set clock_nets [list $trunk]
set row 0
foreach name $partitions {
    set branch [insert_buffer -load_pins [get_pins $name/clk_core] -buffer_cell $branch_buffer \
        -location [window_place $hub_y [expr {$row - 2}]] -buffer_name clk_branch_$name -net_name clk_$name]
    dict set branches $name [output_net $branch]
    lappend clock_nets [output_net $branch]
    set pin_y [dict get $pin_ys $name]
    set place [window_place $hub_y [expr {$row + 3}]]
    if {abs($pin_y - $hub_y) > 40.0} {
        set place [window_place [expr {($pin_y + $hub_y) / 2}] 1]
    }
    set repeater [insert_buffer -load_pins [get_pins $name/clk_core] -buffer_cell $branch_buffer -location $place \
        -buffer_name clk_repeat_$name -net_name clk_${name}_repeated]
    dict set repeaters $name [[$block findInst [get_full_name $repeater]] getName]
    lappend clock_nets [output_net $repeater]
    incr row
}

# The top's own registers move to a branch of their own beside the root
set top_sinks {}
foreach iterm [$trunk getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match clk_branch_* [$inst getName]]} {
        lappend top_sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
}
set top_branch [insert_buffer -load_pins $top_sinks -buffer_cell $clock_buffer \
    -location [list [expr {$channel_x - 1.0}] $root_y] -buffer_name clk_top -net_name clk_top]
set top_net [output_net $top_branch]

# A repeater halfway down the trunk, for the same reason as on the long branches
if {$root_y - $hub_y > 80.0} {
    set hub_inputs [lmap name $partitions {get_pins [[[[dict get $branches $name] getFirstOutput] getInst] getName]/A}]
    set repeater [insert_buffer -load_pins $hub_inputs -buffer_cell $clock_buffer \
        -location [window_place [expr {($root_y + $hub_y) / 2}] -1] -buffer_name clk_repeat_trunk \
        -net_name clk_trunk_repeated]
    lappend clock_nets [output_net $repeater]
}
puts "cts: [llength $top_sinks] top registers on [$top_net getName], hub at [format %.2f $hub_y] um"

# Trunk and branches. Double width is illegal on M7 (the deck's M7.W.3 bars every even multiple of
# 32 nm), so the rule takes 0.16 um, the next width that the technology allows, and twice the
# 0.072 um spacing that the LEF asks beside wires that wide.
create_ndr -name clock_trunk -width {M7 0.16} -spacing {M7 0.144}
foreach net $clock_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
if {[info procs route_on_layer] ne ""} {
    route_on_layer M7 [lmap net $clock_nets {$net getName}]
}
detailed_placement

# Equal branches. The second buffer of each branch, then if need be the first, takes the size at which
# its partition's registers come closest to those of the latest branch. The insertion delay inside a
# partition is taken from its Liberty view. This is a first cut on estimated wires, which the route
# stage settles on extracted ones.
proc partition_registers {name corner} {
    set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
    lassign [pin_timing $name/clk_core $corner] arrival slew
    expr {$arrival + [view_insertion $master $corner $slew]}
}

proc size_for {buffer name sizes target} {
    set best ""
    foreach size $sizes {
        replace_cell $buffer $size
        estimate_parasitics -placement
        set time [partition_registers $name SS]
        if {$best eq "" || abs($time - $target) < abs([lindex $best 1] - $target)} {
            set best [list $size $time]
        }
    }
    replace_cell $buffer [lindex $best 0]
    return $best
}

set branch_sizes {BUFx12_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx5_ASAP7_75t_R \
    BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set_propagated_clock [get_clocks clk_core]
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    set times [lmap name $partitions {partition_registers $name SS}]
    set latest [tcl::mathfunc::max {*}$times]
    foreach name $partitions {
        set hub [[[[dict get $branches $name] getFirstOutput] getInst] getName]
        lassign [size_for [dict get $repeaters $name] $name $branch_sizes $latest] size time
        if {$latest - $time > 2.0} {
            size_for $hub $name $branch_sizes $latest
        }
    }
    detailed_placement
}
estimate_parasitics -placement
foreach name $partitions {
    set hub [[[[dict get $branches $name] getFirstOutput] getInst] getName]
    puts [format "cts: %s branch %s then %s, registers at %.1f ps at SS" $name [[[$block findInst $hub] getMaster] getName] \
        [[[$block findInst [dict get $repeaters $name]] getMaster] getName] [partition_registers $name SS]]
}

# Trees for the top's registers and for clk_ahb
set tree_options {}
if {[info procs clock_tree_options] ne ""} {
    set tree_options [clock_tree_options]
}
clock_tree_synthesis -clk_nets [list [$top_net getName] clk_ahb] -root_buf $clock_buffer -buf_list $clock_buffer \
    {*}$tree_options
detailed_placement

# Delay buffers at the head of the top's branch, until the top's registers at SS are later than the
# partitions' registers. Once routed, the top's registers came out about 30 ps earlier against the
# partitions' than these estimates give (run 033), so the chain is grown until the estimate puts
# them that much late, and rounded up to a whole buffer. A top that reached the route stage early
# had placement repair there buffer 1,100 nets into the partitions, against about 130 when it came
# late. The route stage trims the chain on extracted wires.
set estimate_bias 30.0
set ::clock_tree_built 1
set gap [expr {[balance_gap SS] + $estimate_bias}]
set delays 0
while {$gap > 0} {
    if {[incr delays] > 16} {
        fail "16 delay buffers leave the top's registers [format %.1f $gap] ps early"
    }
    set delay [insert_buffer -net [$top_net getName] -buffer_cell $delay_buffer -buffer_name clk_top_delay \
        -net_name clk_top_delay]
    set gap [expr {[balance_gap SS] + $estimate_bias}]
    output_net $delay
    set top_net [output_net $top_branch]
}
detailed_placement
puts "cts: $delays delay buffers on the top's branch"

foreach inst [lsort -unique $hand_placed] {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}

# Constraints again, for port budgets from the mean arrival on the new tree
read_top_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/4_cts_skew.txt

repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
report_balance $reports/4_cts_clock.txt cts
report_clock_skew -digits 1 >> $reports/4_cts_skew.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/4_cts_hold.rpt

report_corner_slack cts

save_stage 4_cts
