# Clock arrival at the partitions' port registers at one corner, in one of
# three sessions: a partition alone as sign-off times it, the top on the
# partitions' timing views, or the whole block flat. clock_compare.py puts
# the three side by side with the latency that each view carries.

set session $::env(COMPARE_SESSION)
set corner $::env(COMPARE_CORNER)
set out [open $::env(COMPARE_OUT) w]

proc fail {message} {
    puts "compare $::session $::corner FAIL: $message"
    exit 1
}

foreach path [concat $::env(COMPARE_LIBS) $::env(COMPARE_NETLISTS) $::env(COMPARE_SDC)] {
    if {![file readable $path]} {
        fail "missing $path"
    }
}

source flow/port_registers.tcl

proc emit {args} {
    puts $::out [join $args \t]
}

proc clock_pin_timing {pin} {
    set values {}
    foreach property {arrival_min_rise arrival_max_rise slew_max_rise} {
        set value [get_property $pin $property]
        if {$value eq ""} {
            fail "no $property at [get_full_name $pin]"
        }
        lappend values [format %.2f $value]
    }
    return $values
}

# Leaf loads of a clock pin or port, and their timing
proc emit_loads {kind scope net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {![get_property $pin is_hierarchical]} {
            lappend loads $pin
        }
    }
    if {![llength $loads]} {
        fail "no leaf load on [get_full_name $net]"
    }
    foreach load $loads {
        emit $kind $scope [get_full_name $load] {*}[clock_pin_timing $load]
    }
}

proc leaf_driver {net} {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {![get_property $pin is_hierarchical]} {
            return $pin
        }
    }
    fail "no leaf driver on [get_full_name $net]"
}

proc emit_registers {prefix master} {
    if {[catch {port_register_pins $prefix $master} registers]} {
        fail $registers
    }
    dict for {name entry} $registers {
        lassign $entry group clock_pin
        emit register [string trimright $prefix /] $name $group {*}[clock_pin_timing $clock_pin]
    }
    puts "compare $::session $::corner: [dict size $registers] port registers of $master"
}

# Libraries and netlists
foreach lib $::env(COMPARE_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(COMPARE_NETLISTS) {
    read_verilog $netlist
}
set top $::env(COMPARE_TOP)
if {![link_design -hier $top]} {
    fail "$top does not link"
}

# Parasitics: the top's own, then each partition's under its instance
foreach {path spef} $::env(COMPARE_SPEFS) {
    if {![file readable $spef]} {
        fail "missing $spef"
    }
    if {$path eq "-"} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}

# Function mode. The matched session of a partition takes the slew that the
# top gives its clock pin, and no driving cell.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {[info exists ::env(COMPARE_CLOCK_SLEW)]} {
    set ::usid_no_drivers 1
}
foreach sdc $::env(COMPARE_SDC) {
    read_sdc $sdc
}
if {[info exists ::env(COMPARE_CLOCK_SLEW)]} {
    set_input_transition $::env(COMPARE_CLOCK_SLEW) [get_ports clk_core]
}
foreach {path spef} $::env(COMPARE_SPEFS) {
    if {$path eq "-"} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}

set instances {u_pipe0 usid_pipe u_pipe1 usid_pipe u_pipe2 usid_pipe u_pipe3 usid_pipe u_ecmp usid_ecmp}
switch $session {
    alone {
        emit port $top clk_core {*}[clock_pin_timing [get_ports clk_core]]
        emit_loads root $top [get_nets -of_objects [get_ports clk_core]]
        emit_registers "" $top
    }
    top {
        foreach {instance master} $instances {
            set pin [get_pins $instance/clk_core]
            emit pin $instance $master {*}[clock_pin_timing $pin]
            set driver [leaf_driver [get_nets -of_objects $pin]]
            emit driver $instance [get_full_name $driver] {*}[clock_pin_timing $driver]
        }
    }
    flat {
        foreach {instance master} $instances {
            set net [get_nets $instance/clk_core]
            set driver [leaf_driver [get_nets -of_objects [get_pins $instance/clk_core]]]
            emit driver $instance [get_full_name $driver] {*}[clock_pin_timing $driver]
            emit_loads root $instance $net
            emit_registers $instance/ $master
        }
    }
    default {
        fail "unknown session $session"
    }
}
close $out
puts "compare $session $corner PASS"
