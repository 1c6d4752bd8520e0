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

# The make rule passes only on this last line
if {$violated > 0} {
    fail "$violated failing endpoints, see $out/*_$corner.rpt"
}
puts "flat $corner PASS"
