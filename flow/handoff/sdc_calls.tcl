# Reads a constraints file with the timer's commands stubbed out and prints its clocks and port
# delays, one tab-separated line each. Usage: tclsh sdc_calls.tcl FILE MODE

lassign $argv sdc_file mode
set ::env(SIGNOFF_MODE) $mode
set sdc_path [file normalize $sdc_file]

proc emit {args} {
    puts [join $args "\t"]
}

proc call_line {} {
    set frame [info frame -2]
    if {[dict get $frame type] ne "source" || [file normalize [dict get $frame file]] ne $::sdc_path} {
        error "a constraint outside $::sdc_path"
    }
    dict get $frame line
}

# Object queries name what they found as kind:pattern
proc get_ports {args} {
    lmap pattern [lindex $args end] { string cat port: $pattern }
}
proc get_clocks {args} {
    lmap pattern [lindex $args end] { string cat clock: $pattern }
}
proc get_lib_cells {args} {
    lmap pattern [lindex $args end] { string cat lib_cell: $pattern }
}
proc all_inputs {args} { return port:<inputs> }
proc all_outputs {args} { return port:<outputs> }
proc all_clocks {args} { return clock:* }

# Sign-off's arrival procedures are not read: the reference comes back as a marker
rename source tcl_source
proc source {file} {
    if {[file normalize $file] eq $::sdc_path} {
        uplevel #0 [list tcl_source $file]
    }
}
proc at_mean_arrival {clock} {
    list -clock $clock -reference mean
}

proc patterns {objects} {
    set found {}
    foreach object $objects {
        if {[regexp {^(port|clock|lib_cell):(\S*)$} $object -> kind pattern]} {
            lappend found $pattern
        } elseif {[llength $object] > 1 || [lindex $object 0] ne $object} {
            lappend found {*}[patterns $object]
        } else {
            error "cannot read the object '$object'"
        }
    }
    return $found
}

proc create_clock {args} {
    set name [dict get [lrange $args 0 end-1] -name]
    emit clock $name [dict get [lrange $args 0 end-1] -period] [call_line]
}

proc set_clock_uncertainty {args} {
    set side both
    foreach flag {-setup -hold} {
        if {[set at [lsearch -exact $args $flag]] >= 0} {
            set side [string range $flag 1 end]
            set args [lreplace $args $at $at]
        }
    }
    lassign $args value clocks
    foreach clock [patterns $clocks] {
        emit uncertainty $clock $side $value [call_line]
    }
}

proc port_delay {direction arguments line} {
    set clock ""
    set reference pin
    set sides {}
    set positional {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -clock { set clock [lindex $arguments [incr index]] }
            -reference { set reference [lindex $arguments [incr index]] }
            -max - -min { lappend sides [string range $word 1 end] }
            -add_delay {}
            default {
                if {[string match -* $word] && ![string is double -strict $word]} {
                    error "set_${direction}_delay: option $word is not read"
                }
                lappend positional $word
            }
        }
    }
    if {[llength $positional] != 2 || ![string is double -strict [lindex $positional 0]]} {
        error "set_${direction}_delay $arguments: no plain delay and port list"
    }
    if {![llength $sides]} {
        set sides {max min}
    }
    foreach side $sides {
        emit delay $direction $clock $reference $side [lindex $positional 0] $line \
            [join [patterns [lindex $positional 1]] " "]
    }
}
proc set_input_delay {args} { port_delay input $args [call_line] }
proc set_output_delay {args} { port_delay output $args [call_line] }

proc set_max_delay {args} {
    set from [lsearch -exact $args -from]
    emit max_delay [lindex $args 0] [call_line] [join [patterns [lindex $args $from+1]] " "]
}

# Commands that set no port budget
foreach command {set_timing_derate set_driving_cell set_load set_case_analysis set_false_path
        set_multicycle_path set_propagated_clock set_clock_groups} {
    proc $command {args} {}
}

proc unknown {args} {
    error "the command '[lindex $args 0]' is not read"
}

source $sdc_file
