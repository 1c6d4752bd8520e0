# Timing of one hand-off level from its own netlist, parasitics and constraints and the kit's Liberty alone

set level $::env(CHECK_LEVEL)
set tag "standalone $level $::env(CHECK_MODE) $::env(CHECK_CORNER)"

proc fail {message} {
    puts "$::tag FAIL: $message"
    exit 1
}

foreach path [concat $::env(CHECK_LIBS) [list $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_SDC)]] {
    if {![file readable $path]} {
        fail "missing $path"
    }
}

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
if {![link_design $level]} {
    fail "$level does not link"
}

# The wires after the constraints, so that their output loads are timed
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# Checks that sign-off's timer has on
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Constraint coverage. An input without a delay and an endpoint without a
# clocked path are accepted where a set_max_delay bounds them, as the top's
# asynchronous resets are bounded into their synchronizers.
proc bounded {name} {
    set port [get_ports -quiet $name]
    if {$port ne ""} {
        set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
    } else {
        set paths [find_timing_paths -to [get_pins $name] -path_delay max -group_path_count 1]
    }
    expr {[llength $paths] > 0}
}

with_output_to_variable coverage [list check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
    -multiple_clock -loops -generated_clocks]
set counts {unconstrained 0 bounded 0 check_setup_warnings 0}
set listed 0
set section other
foreach line [split $coverage "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    puts "$tag check_setup: $line"
    if {[regexp {^Warning: There (?:is|are) (\d+) (?:unconstrained endpoints?|input ports? missing set_input_delay)} $line \
            -> count]} {
        set section listed
        incr listed $count
    } elseif {[string match "Warning:*" $line]} {
        set section other
        dict incr counts check_setup_warnings
    } elseif {$section eq "listed" && [regexp {^\s+(\S+)$} $line -> name]} {
        dict incr counts [expr {[bounded $name] ? "bounded" : "unconstrained"}]
    }
}
if {[dict get $counts bounded] + [dict get $counts unconstrained] != $listed} {
    fail "check_setup lists $listed names, of which [expr {[dict get $counts bounded] + [dict get $counts unconstrained]}] were read"
}
dict for {key value} $counts {
    puts "$tag $key $value"
}

# Worst slack in ps: over all ends, at the output ports, and at every other end
set outputs {}
foreach port [all_outputs] {
    dict set outputs [get_full_name $port] 1
}
foreach side {max min} kind {setup hold} {
    set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} {
        fail "no $kind path"
    }
    puts [format "%s worst_%s %.3f" $tag $kind [get_property $worst slack]]

    set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set found {}
    foreach path $paths {
        set group [expr {[dict exists $outputs [get_full_name [get_property $path endpoint]]] ? "output_$kind" : $kind}]
        if {![dict exists $found $group]} {
            dict set found $group [get_property $path slack]
            puts [format "%s %s %.3f %s" $tag $group [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
        }
        if {[dict size $found] == 2} {
            break
        }
    }
}
puts "$tag done"
