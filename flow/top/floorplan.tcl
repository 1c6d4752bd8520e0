# usid_top floorplan: partitions, rows, taps, blockages and pins

source [file join [file dirname [info script]] load.tcl]

foreach lef $::env(TOP_LEFS) {
    read_lef $lef
}
read_verilog $::env(TOP_NETLIST)
link_design usid_top
read_top_constraints

set block [ord::get_db_block]
set site [ord::microns_to_dbu 0.054]
set row [ord::microns_to_dbu 0.270]

# Partition origins sit on sites and rows and on the M4/M5 tracks, so that their edge pins
# line up with the top's tracks: 0.432 um is 8 sites and 9 M5 pitches, 2.16 um is 8 rows
# and 45 M4 pitches
set macro_x_grid [ord::microns_to_dbu 0.432]
set macro_y_grid [ord::microns_to_dbu 2.16]

proc snap_up {value step} {
    expr {(($value + $step - 1) / $step) * $step}
}

proc snap_near {value step} {
    expr {int(round(double($value) / $step)) * $step}
}

proc um {value} {
    ord::dbu_to_microns $value
}

# Nominal widths from the specification, in um
set west_column [snap_up [ord::microns_to_dbu 3.0] $macro_x_grid]
set east_column [snap_up [ord::microns_to_dbu 3.0] $site]
set center_channel [ord::microns_to_dbu 8.0]
set north_channel [snap_up [ord::microns_to_dbu 4.0] $row]
set north_strip [snap_up [ord::microns_to_dbu 10.0] $row]
set channel_limit [ord::microns_to_dbu 12.0]

# Partitions
set ecmp [$block findInst u_ecmp]
set pipes {}
foreach k {0 1 2 3} {
    lappend pipes [$block findInst u_pipe$k]
}
foreach inst [concat $pipes [list $ecmp]] {
    if {$inst eq "NULL"} {
        error "the netlist lacks a partition instance"
    }
    $inst setOrient R0
    $inst setLocation 0 0
}
set pipe_master [[lindex $pipes 0] getMaster]
set pipe_width [$pipe_master getWidth]
set pipe_height [$pipe_master getHeight]
set ecmp_width [[$ecmp getMaster] getWidth]
set ecmp_height [[$ecmp getMaster] getHeight]

proc pin_middle {iterm} {
    set box [$iterm getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}

# Each pipe is stacked level with its ECMP lane, at the mean offset over the point-to-point nets
# that the two share, so that the hop and result wires cross the central channel straight
foreach k {0 1 2 3} {
    set pipe [lindex $pipes $k]
    set sum 0
    set count 0
    foreach iterm [$pipe getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} {
            continue
        }
        foreach other [$net getITerms] {
            if {[[$other getInst] getName] eq "u_ecmp"} {
                incr sum [expr {[pin_middle $other] - [pin_middle $iterm]}]
                incr count
            }
        }
    }
    if {$count == 0} {
        error "u_pipe$k shares no net with u_ecmp"
    }
    set pipe_y($k) [snap_near [expr {$sum / $count}] $macro_y_grid]
}

set lowest 0
foreach k {0 1 2 3} {
    set lowest [expr {min($lowest, $pipe_y($k))}]
}
set ecmp_y [expr {-$lowest}]
set stack_top [expr {$ecmp_y + $ecmp_height}]
foreach k {0 1 2 3} {
    set pipe_y($k) [expr {$pipe_y($k) - $lowest}]
    set stack_top [expr {max($stack_top, $pipe_y($k) + $pipe_height)}]
}

set pipe_x $west_column
set ecmp_x [snap_up [expr {$pipe_x + $pipe_width + $center_channel}] $macro_x_grid]
set die_width [snap_up [expr {$ecmp_x + $ecmp_width + $east_column}] $site]
set die_height [snap_up [expr {$stack_top + $north_channel + $north_strip}] $row]

# Channels and aspect within the specification's limits
set channels {}
foreach k {1 2 3} {
    lappend channels [expr {$pipe_y([expr {$k - 1}]) - $pipe_y($k) - $pipe_height}]
}
set center [expr {$ecmp_x - $pipe_x - $pipe_width}]
foreach channel [concat $channels $center] {
    if {$channel < 0 || $channel > $channel_limit} {
        error "a channel of [um $channel] um: the ECMP lanes and the pipes do not fit"
    }
}
set aspect [expr {double(max($die_width, $die_height)) / min($die_width, $die_height)}]
if {$aspect > 1.25} {
    error "the die's aspect is [format %.3f $aspect], over 1.25"
}

initialize_floorplan -die_area [list 0 0 [um $die_width] [um $die_height]] \
    -core_area [list 0 0 [um $die_width] [um $die_height]] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

foreach k {0 1 2 3} {
    place_macro -macro_name u_pipe$k -location [list [um $pipe_x] [um $pipe_y($k)]] -orientation R0
}
place_macro -macro_name u_ecmp -location [list [um $ecmp_x] [um $ecmp_y]] -orientation R0
foreach inst [concat $pipes [list $ecmp]] {
    $inst setPlacementStatus FIRM
}

puts "floorplan: die [um $die_width] x [um $die_height] um, aspect [format %.3f $aspect]"
foreach k {0 1 2 3} {
    puts "floorplan: u_pipe$k at [um $pipe_x] [um $pipe_y($k)]"
}
puts "floorplan: u_ecmp at [um $ecmp_x] [um $ecmp_y]"
puts "floorplan: columns west [um $pipe_x], center [um $center], east [um [expr {$die_width - $ecmp_x - $ecmp_width}]];\
    channels between pipes [lmap channel $channels {um $channel}]; north of the stack [um [expr {$die_height - $stack_top}]]"

# Rows, taps and blockages
set halo_x 0.54
set halo_y 0.27
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y $halo_y

# The central channel keeps rows only in the gaps between the pin groups on its two sides, where the
# clock tree's buffers go. Elsewhere it is left to the hop wires, because the supply vias of each row
# there block their M4 tracks at every rail.
set channel_left [expr {$pipe_x + $pipe_width}]
set channel_right $ecmp_x
set pin_ys {}
foreach inst [concat $pipes [list $ecmp]] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk_core"} {
            continue
        }
        set box [$iterm getBBox]
        if {[$box xMax] == $channel_left || [$box xMin] == $channel_right} {
            lappend pin_ys [$box yMin] [$box yMax]
        }
    }
}
set pin_ys [lsort -integer $pin_ys]
set window_margin [ord::microns_to_dbu 1.0]
set window_least [ord::microns_to_dbu 6.0]
set channel_windows {}
set last 0
foreach y [concat $pin_ys [list [expr {$stack_top + $window_least}]]] {
    if {$y - $last > $window_least + 2 * $window_margin} {
        lappend channel_windows [list [expr {$last + $window_margin}] [expr {$y - $window_margin}]]
    }
    set last $y
}
set channel_cells {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {$x >= $channel_left && $x < $channel_right} {
        dict lappend channel_cells $y $inst
    }
}
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $channel_left || [$box xMax] > $channel_right || [$box yMin] >= $stack_top} {
        continue
    }
    set keep 0
    foreach window $channel_windows {
        lassign $window low high
        if {[$box yMin] >= $low && [$box yMax] <= $high} {
            set keep 1
        }
    }
    if {$keep} {
        continue
    }
    if {[dict exists $channel_cells [$box yMin]]} {
        foreach inst [dict get $channel_cells [$box yMin]] {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbRow_destroy $row
    incr removed
}
puts "floorplan: central channel rows kept in [llength $channel_windows] windows\
    [lmap window $channel_windows {lmap y $window {um $y}}], $removed rows removed"

foreach inst [concat $pipes [list $ecmp]] {
    set box [$inst getBBox]
    set left [expr {max(0, [um [$box xMin]] - $halo_x)}]
    set bottom [expr {max(0, [um [$box yMin]] - $halo_y)}]
    set right [expr {min([um $die_width], [um [$box xMax]] + $halo_x)}]
    set top [expr {min([um $die_height], [um [$box yMax]] + $halo_y)}]
    create_blockage -region [list $left $bottom $right $top]
}

# Pins that meet a partition's west or east edge go straight across the edge column to it
set pin_length 0.2
set edge_reach [ord::microns_to_dbu 1.0]
set north_names {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set placed 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set mpin [lindex [[$iterm getMTerm] getMPins] 0]
        set shape [lindex [$mpin getGeometry] 0]
        set layer [[$shape getTechLayer] getName]
        set x [expr {[$box xMin] + [$shape xMin]}]
        set y [expr {[$box yMin] + ([$shape yMin] + [$shape yMax]) / 2}]
        set width [um [expr {[$shape yMax] - [$shape yMin]}]]
        if {[string match u_pipe* [$inst getName]] && $x - [$box xMin] < $edge_reach} {
            place_pin -pin_name [$bterm getName] -layer $layer -location [list [expr {$pin_length / 2}] [um $y]] \
                -pin_size [list $pin_length $width] -force_to_die_boundary
            set placed 1
            break
        }
        if {[$inst getName] eq "u_ecmp" && [$box xMax] - ($x + [$shape xMax] - [$shape xMin]) < $edge_reach} {
            place_pin -pin_name [$bterm getName] -layer $layer \
                -location [list [expr {[um $die_width] - $pin_length / 2}] [um $y]] \
                -pin_size [list $pin_length $width] -force_to_die_boundary
            set placed 1
            break
        }
    }
    if {!$placed} {
        lappend north_names [$bterm getName]
    }
}

# M4 and M5 share one track grid
proc on_track {value} {
    expr {0.012 + 0.048 * round(($value - 0.012) / 0.048)}
}

# The bubble handshake leaves at the west end of the north strip, beside its flops
set y [on_track [expr {[um $die_height] - 1.0}]]
foreach name {bubble_req bubble_gnt} {
    place_pin -pin_name $name -layer M4 -location [list [expr {$pin_length / 2}] $y] \
        -pin_size [list $pin_length 0.024] -force_to_die_boundary
    set y [expr {$y - 0.192}]
}

# North edge, west to east: AHB with clk_ahb among its pins, resets, scan, and clk_core over the central channel
proc names_like {names patterns} {
    set found {}
    foreach pattern $patterns {
        foreach name [lsort -dictionary $names] {
            if {[string match $pattern $name] && $name ni $found} {
                lappend found $name
            }
        }
    }
    return $found
}

# Each M7 strap pair drops a via stack onto the top row's rail, whose M5 landing breaks the spacing
# to a pin beside it, so a north pin moves on by whole pitches until it is 0.15 um clear of the pair
proc clear_of_straps {x step} {
    global m7_straps
    set margin [expr {0.15 + 0.012}]
    dict with m7_straps {
        set start [expr {$offset - $width / 2 - $margin}]
        set span [expr {2 * $width + $spacing + 2 * $margin}]
    }
    while {fmod($x - $start, [dict get $m7_straps pitch]) < $span} {
        set x [expr {$x + $step}]
    }
    return $x
}

set ahb_pins [names_like $north_names {rst_ahb_n ahb_h[a-v]* clk_ahb ahb_hw* irq}]
set scan_pins [names_like $north_names {rst_core_n scan_en scan_in* scan_out*}]
set pitch 0.192
set y [expr {[um $die_height] - $pin_length / 2}]
set x [on_track 24.0]
foreach name $ahb_pins {
    set x [clear_of_straps $x $pitch]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
set x [on_track 100.0]
foreach name $scan_pins {
    set x [clear_of_straps $x $pitch]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
set x [on_track [expr {[um [expr {$pipe_x + $pipe_width + $ecmp_x}]] / 2}]]
place_pin -pin_name clk_core -layer M5 -location [list $x $y] -pin_size [list 0.024 $pin_length] -force_to_die_boundary

set north_placed [concat $ahb_pins $scan_pins clk_core bubble_req bubble_gnt]
foreach name $north_names {
    if {$name ni $north_placed} {
        error "no place on the north edge for port $name"
    }
}

# Scan flops
source [file join [file dirname [info script]] scan.tcl]
swap_scan_flops

save_stage 1_floorplan
