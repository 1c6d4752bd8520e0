# Flat timing of the whole block, partitions by their routed netlists, at one corner in both modes

set corner $::env(FLAT_CORNER)
set libs $::env(FLAT_LIBS_$corner)
set out $::env(FLAT_OUT)
file mkdir $out
set unannotated_limit 0.001
set partitions {u_pipe0 usid_pipe u_pipe1 usid_pipe u_pipe2 usid_pipe u_pipe3 usid_pipe u_ecmp usid_ecmp}
set spefs [dict create usid_top $::env(FLAT_SPEF_TOP) usid_pipe $::env(FLAT_SPEF_PIPE) usid_ecmp $::env(FLAT_SPEF_ECMP)]

proc fail {message} {
    puts "flat $::corner FAIL: $message"
    exit 1
}

set inputs [concat $libs $::env(FLAT_MACRO_LIBS) $::env(FLAT_NETLISTS) [dict values $spefs] \
    [list $::env(TOP_SDC)]]
foreach path $inputs {
    if {![file readable $path]} {
        fail "missing $path"
    }
}

# Hierarchy: the partitions link to their netlists, since no Liberty view of them is read
foreach lib [concat $libs $::env(FLAT_MACRO_LIBS)] {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
if {![link_design -hier usid_top]} {
    fail "the hierarchy does not link"
}
foreach {instance master} $partitions {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne $master} {
        fail "$instance is not a linked $master"
    }
}

proc read_parasitics {} {
    global spefs partitions
    read_spef [dict get $spefs usid_top]
    foreach {instance master} $partitions {
        read_spef -path $instance [dict get $spefs $master]
    }
}
read_parasitics

# Both modes from the one constraints file, which picks its mode from SIGNOFF_MODE. The fakeram views
# are typical only, so their cells take 10% either way in place of the file's 5%.
set ::clock_tree_built 1
foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    set_mode $mode
    read_sdc $::env(TOP_SDC)
    foreach master {fakeram7_256x34 fakeram7_256x32} {
        set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
        set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$master]
    }
    define_scene ${mode}_$corner -mode $mode -liberty [concat $libs $::env(FLAT_MACRO_LIBS)]
}

# Loads that the constraints set are timed only once the wires are read again
read_parasitics

# Share of drivers without parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "the annotation report could not be read"
}
set drivers 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_hierarchical]} {
        incr drivers
    }
}
foreach port [get_ports *] {
    if {[get_property $port direction] eq "input"} {
        incr drivers
    }
}
# Outputs that drive nothing, such as the unused CON of the adder cells, have no wire to annotate
set missing 0
set listed 0
foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    incr listed
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        fail "the annotation report names $name, which the design lacks"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        if {[incr missing] <= 20} {
            puts "flat $corner no parasitics: $name"
        }
    }
}
if {$listed != $unannotated + $partial} {
    fail "the annotation report lists $listed drivers of the $unannotated and $partial it counts"
}
set share [expr {double($missing) / max($drivers, 1)}]
puts [format "flat %s parasitics: %d of %d drivers without full parasitics (%.3f%%)" $corner $missing $drivers \
    [expr {100 * $share}]]
if {$share > $unannotated_limit} {
    fail [format "%.3f%% of the drivers lack parasitics, over %.1f%%" [expr {100 * $share}] [expr {100 * $unannotated_limit}]]
}

# Setup and hold in each mode; the worst paths go to the log and a report per mode
set violated 0
foreach mode {func shift} {
    set scene ${mode}_$corner
    set report $out/${scene}.rpt
    set channel [open $report w]
    foreach side {max min} kind {setup hold} {
        set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max 0]
        set worst [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] 0]
        if {$worst eq ""} {
            fail "no $kind path in $mode mode"
        }
        set total 0.0
        foreach path $paths {
            set total [expr {$total + [get_property $path slack]}]
        }
        set line [format "flat %s %s %s: worst %.1f ps (%s to %s), total %.1f ps, %d endpoints failing" $corner $mode \
            $kind [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
            [get_full_name [get_property $worst endpoint]] $total [llength $paths]]
        puts $line
        puts $channel $line
        if {[llength $paths] > 0} {
            incr violated [llength $paths]
        }
    }
    close $channel
    with_output_to_variable setup {report_checks -path_delay max -scenes $scene -group_path_count 5 \
        -format full_clock_expanded -fields {slew cap} -digits 1}
    with_output_to_variable hold {report_checks -path_delay min -scenes $scene -group_path_count 5 \
        -format full_clock_expanded -fields {slew cap} -digits 1}
    set channel [open $report a]
    puts $channel $setup
    puts $channel $hold
    close $channel
    report_checks -path_delay max -scenes $scene -format end -group_path_count 10 -digits 1
    report_checks -path_delay min -scenes $scene -format end -group_path_count 10 -digits 1
}

# The paths that cross a partition's edge, against the budgets that each partition was built to
set crossings {
    "hop out, pipe to ECMP" {u_ecmp/hop*}
    "hop back, ECMP to pipe" {u_pipe*/ecmp_member* u_pipe*/ecmp_status*}
    "result, pipe to ECMP feedthrough" {u_ecmp/in*}
    "headers into the pipes" {u_pipe*/hdr*}
    "top to partitions" {u_pipe*/upd_* u_pipe*/rst_n u_ecmp/upd_* u_ecmp/rst_n}
    "partitions to the top" {u_pipe*/evt_* u_ecmp/evt_*}
}
foreach mode {func shift} {
    foreach {label patterns} $crossings {
        set pins [get_pins -quiet $patterns]
        if {![llength $pins]} {
            fail "no pins for $label"
        }
        set line "flat $corner $mode $label:"
        foreach side {max min} kind {setup hold} {
            set path [lindex [find_timing_paths -path_delay $side -scenes ${mode}_$corner -through $pins \
                -group_path_count 1 -sort_by_slack] 0]
            append line [expr {$path eq "" ? " no $kind path" : [format " %s %.1f ps" $kind [get_property $path slack]]}]
        }
        puts $line
    }
}

# Clock arrival at the port registers of every level, against the block's mean
# over them. Each arrival is midway between early and late, as the budgets
# count it. Each level's mean must lie within 10 ps of the block's, and every
# port register within 12 ps.
set level_skew_limit 10.0
set port_skew_limit 12.0
set core_clock_pins [all_registers -clock clk_core -clock_pins]
set levels [list usid_top {}]
foreach {instance master} $partitions {
    lappend levels $instance $instance/
}
set all_arrivals {}
foreach {level prefix} $levels {
    if {$prefix eq ""} {
        set candidates [all_inputs]
        set outputs [all_outputs]
    } else {
        set candidates [get_pins -quiet ${prefix}* -filter "direction == input"]
        set outputs [get_pins -quiet ${prefix}* -filter "direction == output"]
    }
    set inputs {}
    foreach pin $candidates {
        if {![string match clk_* [get_name $pin]]} {
            lappend inputs $pin
        }
    }
    set data_pins [concat [get_fanout -from $inputs -endpoints_only -flat] \
        [get_fanin -to $outputs -startpoints_only -flat]]
    set registers {}
    foreach pin $data_pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
            continue
        }
        set name [get_full_name $cell]
        if {$prefix ne "" && ![string match $prefix* $name] || $prefix eq "" && [string match u_*/* $name]} {
            continue
        }
        dict set registers $name 1
    }
    set arrivals {}
    foreach clock_pin $core_clock_pins {
        set cell [get_full_name [get_cells -of_objects $clock_pin]]
        if {![dict exists $registers $cell]} {
            continue
        }
        set early [get_property $clock_pin arrival_min_rise]
        set late [get_property $clock_pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            fail "no clock arrival at [get_full_name $clock_pin]"
        }
        lappend arrivals [expr {($early + $late) / 2.0}]
    }
    if {![llength $arrivals]} {
        fail "no clk_core port register found in $level"
    }
    dict set all_arrivals $level $arrivals
}
set everything [concat {*}[dict values $all_arrivals]]
set block_mean [expr {[tcl::mathop::+ {*}$everything] / [llength $everything]}]
set skew_misses 0
dict for {level arrivals} $all_arrivals {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set worst [expr {max($high - $block_mean, $block_mean - $low)}]
    set offset [expr {$mean - $block_mean}]
    set verdict [expr {abs($offset) <= $level_skew_limit && $worst <= $port_skew_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr skew_misses
    }
    puts [format "flat %s arrival %s: %d port registers, mean %.1f ps (%+.1f from the block mean %.1f, limit %.0f), from %.1f to %.1f, worst %.1f ps from the block mean, limit %.0f %s" \
        $corner $level [llength $arrivals] $mean $offset $block_mean $level_skew_limit $low $high $worst \
        $port_skew_limit $verdict]
}

# SLVT share of each level's cells
set slvt_limit 25.0
foreach {level pattern} {usid_top {} usid_pipe u_pipe0/ usid_ecmp u_ecmp/} {
    set total 0
    set slvt 0
    foreach cell [get_cells -hierarchical *] {
        set name [get_full_name $cell]
        if {$pattern eq "" ? [string match u_*/* $name] : ![string match $pattern* $name]} {
            continue
        }
        set master [get_property $cell ref_name]
        if {![string match *ASAP7_75t_* $master] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
            continue
        }
        incr total
        if {[string match *ASAP7_75t_SL $master]} {
            incr slvt
        }
    }
    if {$total == 0} {
        fail "no cells counted in $level"
    }
    set share [expr {100.0 * $slvt / $total}]
    set verdict [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr skew_misses
    }
    puts [format "flat %s slvt %s: %d of %d cells, %.1f%%, limit %.0f%% %s" $corner $level $slvt $total $share \
        $slvt_limit $verdict]
}
if {$skew_misses > 0} {
    fail "$skew_misses port skew or SLVT items over their limits"
}

# The make rule passes only on this last line
if {$violated > 0} {
    fail "$violated failing endpoints, see $out/*_$corner.rpt"
}
puts "flat $corner PASS"
