# Hand-off constraints of one level in one mode and corner, port budgets resolved to plain values

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set source_sdc $::env(HANDOFF_SDC)
set out $::env(HANDOFF_OUT)

proc fail {message} {
    puts "handoff sdc FAIL: $message"
    exit 1
}

foreach path [concat $::env(HANDOFF_LEFS) $::env(HANDOFF_LIBS) \
        [list $::env(HANDOFF_DEF) $::env(HANDOFF_SPEF) $source_sdc]] {
    if {![file readable $path]} {
        fail "missing $path"
    }
}

# Layout and wires
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# Recorders. Every object query remembers the words that made it, and every
# constraint command called from the source file is kept with its line, so
# that the constraints can be written back as the file gave them. The real
# command is called through eval of a plain list, because the timer reads
# the calling frames' text as lists to name the file line in its messages.
namespace eval ::handoff {
    variable queries {}
    variable calls {}
    variable source_file [file normalize $::source_sdc]
}

proc ::handoff::query {command real args} {
    set result [eval [linsert $args 0 $real]]
    if {$result ne "" && ![dict exists $::handoff::queries $result]} {
        dict set ::handoff::queries $result [list $command $args]
    }
    return $result
}

proc ::handoff::constraint {command real args} {
    set frame [info frame -1]
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $::handoff::source_file} {
        lappend ::handoff::calls [list $command $args [dict get $frame line]]
        if {[set at [lsearch -exact $args -reference_pin]] >= 0} {
            reference_arrivals [lindex $args $at+1] [lindex $args [lsearch -exact $args -clock]+1]
        }
    }
    eval [linsert $args 0 $real]
}

# Arrivals of the rising clock at a pin, early and late, in ps
proc clock_arrivals {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        fail "no arrival of $clock at [get_full_name $pin]: $text"
    }
    set rise [sta::time_sta_ui [lindex [[::handoff::real_get_clocks $clock] waveform] 0]]
    list [expr {$early - $rise}] [expr {$late - $rise}]
}

# The reference register's clock arrival is read as soon as the budgets name it,
# ahead of the case analysis. With scan_en held at 1, OpenROAD's timer drops
# the rising clock edge at the outputs of the kit's clock gates, whose falling
# arc has a condition on the enables. Sign-off reads those cells with the
# condition removed, and the clock tree's arrivals are the same in both modes.
set references {}
proc reference_arrivals {pin clock} {
    global references
    set name [get_full_name $pin]
    if {![dict exists $references $name]} {
        dict set references $name [list $clock {*}[clock_arrivals $pin $clock] [mean_clock_arrival $clock]]
    }
}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks} {
    rename ::$command ::handoff::real_$command
    interp alias {} ::$command {} ::handoff::query $command ::handoff::real_$command
}
set constraint_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_timing_derate set_driving_cell set_input_transition set_load
    set_input_delay set_output_delay set_case_analysis set_false_path set_multicycle_path
    set_max_delay set_min_delay set_clock_groups set_disable_timing set_max_transition
    set_max_capacitance set_max_fanout set_operating_conditions
}
foreach command $constraint_commands {
    rename ::$command ::handoff::real_$command
    interp alias {} ::$command {} ::handoff::constraint $command ::handoff::real_$command
}

# Constraints as sign-off reads them: from the project root, with the tree built
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[catch {source $source_sdc} message]} {
    puts $::errorInfo
    fail "$source_sdc: $message"
}
set_propagated_clock [all_clocks]

# Loads that the constraints set are timed only once the wires are read again
read_spef $::env(HANDOFF_SPEF)

# Objects back to the words that name them
proc object_type {handle} {
    if {[regexp {^_[0-9a-f]+_p_(\w+)$} $handle -> type]} {
        return $type
    }
    return ""
}

proc query_text {command arguments} {
    set words [list $command]
    foreach argument $arguments {
        if {[llength $argument] == 1 && [regexp {^[-\w*/.]+$} $argument]} {
            lappend words $argument
        } else {
            lappend words "{[join $argument { }]}"
        }
    }
    return "\[[join $words { }]\]"
}

proc object_text {value} {
    if {[dict exists $::handoff::queries $value]} {
        return [query_text {*}[dict get $::handoff::queries $value]]
    }
    if {![llength $value]} {
        return $value
    }
    set command ""
    set names {}
    foreach element $value {
        if {[dict exists $::handoff::queries $element]} {
            lassign [dict get $::handoff::queries $element] part arguments
            if {$part ni {get_ports get_pins get_clocks get_lib_cells get_cells get_nets} || [llength $arguments] != 1} {
                return ""
            }
            lappend names {*}[lindex $arguments 0]
        } else {
            set type [object_type $element]
            set part [dict get {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets
                LibertyCell get_lib_cells} $type]
            lappend names [get_full_name $element]
        }
        if {$command ne "" && $part ne $command} {
            return ""
        }
        set command $part
    }
    query_text $command [list $names]
}

proc word_text {word} {
    if {[object_type [lindex $word 0]] ne "" || [dict exists $::handoff::queries $word]} {
        set text [object_text $word]
        if {$text eq ""} {
            fail "cannot name the objects in '$word'"
        }
        return $text
    }
    if {[string is double -strict $word]} {
        return [format_value $word]
    }
    if {[llength $word] != 1} {
        return "{$word}"
    }
    return $word
}

proc format_value {value} {
    set text [format %.3f $value]
    regsub {\.?0+$} $text {} text
    if {$text eq "-0"} {
        set text 0
    }
    return $text
}

# Port delays: the reference register's late arrival goes into -max values
# and its early arrival into -min values, added to inputs and taken from
# outputs. This is how the timer counts a reference pin, with no
# reconvergence credit, so the plain values time exactly the same.
set resolved {}
proc resolve_delay {command arguments} {
    global resolved
    set flags {}
    set clock ""
    set reference ""
    set positional {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -clock {
                set clock [lindex $arguments [incr index]]
            }
            -reference_pin {
                set reference [lindex $arguments [incr index]]
            }
            -clock_fall {
                fail "$command -clock_fall with a reference pin is not handled"
            }
            default {
                if {[string match -* $word] && ![string is double -strict $word]} {
                    lappend flags $word
                } else {
                    lappend positional $word
                }
            }
        }
    }
    if {[llength $positional] != 2} {
        fail "$command $arguments: expected a delay and a port list"
    }
    lassign $positional delay ports
    set clock_name [expr {[object_type $clock] eq "Clock" ? [get_name $clock] : $clock}]
    set sides [lsearch -all -inline -regexp $flags {^-(min|max)$}]
    set others [lsearch -all -inline -not -regexp $flags {^-(min|max)$}]
    if {![llength $sides]} {
        set sides {-max -min}
    }
    set lines {}
    foreach side $sides {
        set value $delay
        if {$reference ne ""} {
            if {[llength $reference] != 1} {
                fail "$command names [llength $reference] reference pins"
            }
            lassign [dict get $::references [get_full_name $reference]] - early late
            set latency [expr {$side eq "-max" ? $late : $early}]
            set value [expr {$command eq "set_input_delay" ? $delay + $latency : $delay - $latency}]
            dict set resolved [get_full_name $reference] 1
        }
        lappend lines [join [list $command -clock $clock_name {*}$others $side [format_value $value] \
            [word_text $ports]]]
    }
    return $lines
}

# The comment paragraph above each line of the source file
set source_lines [split [read [set channel [open $source_sdc]]] "\n"]
close $channel
proc comment_above {line} {
    global source_lines
    set index [expr {$line - 2}]
    while {$index >= 0 && [string trim [lindex $source_lines $index]] ne ""
            && ![string match "#*" [string trim [lindex $source_lines $index]]]} {
        incr index -1
    }
    set block {}
    while {$index >= 0 && [string match "#*" [string trim [lindex $source_lines $index]]]} {
        set block [linsert $block 0 [string trim [lindex $source_lines $index]]]
        incr index -1
    }
    list [expr {$index + 1}] $block
}

set body {}
set shown {}
foreach call $::handoff::calls {
    lassign $call command arguments line
    lassign [comment_above $line] start block
    if {[llength $block] && $start ni $shown} {
        lappend shown $start
        lappend body "" {*}$block
    }
    if {$command in {set_input_delay set_output_delay}} {
        lappend body {*}[resolve_delay $command $arguments]
    } else {
        lappend body [join [list $command {*}[lmap word $arguments { word_text $word }]]]
    }
}

if {![dict size $resolved]} {
    fail "no port delay counts from a reference register"
}

# Mean arrival at the registers of each clock and its reference register, for the views' notes
set facts [list [list level $level mode $mode corner $corner]]
set header {}
foreach pin [dict keys $resolved] {
    lassign [dict get $references $pin] clock early late mean
    lappend facts [list clock $clock mean [format %.3f $mean] reference $pin \
        early [format %.3f $early] late [format %.3f $late]]
    lappend header [format "#   %s: mean %.1f ps, %s at %.3f ps early and %.3f ps late" $clock $mean $pin $early $late]
}

# Header, then the constraints in the source file's order
set text [list \
    "# $level hand-off constraints, $mode mode, $corner corner, in ps and fF. Written by" \
    "# flow/handoff/write_sdc.tcl from [file tail $source_sdc] on the routed layout and sign-off's $corner" \
    "# parasitics." \
    "#" \
    "# The port budgets count from the mean clock arrival at the registers. The register nearest that" \
    "# mean is the reference, here:" \
    {*}$header \
    "# Its late arrival is folded into every -max delay and its early arrival into every -min delay," \
    "# added to input delays and taken from output delays, so the values below count from the clock" \
    "# edge at its source. The clocks are propagated through the routed tree, as at sign-off." \
    "" \
    "set_operating_conditions -analysis_type on_chip_variation" \
    {*}$body \
    "" \
    "# Routed clock tree" \
    "set_propagated_clock \[all_clocks\]"]

file mkdir [file dirname $out]
set channel [open $out w]
puts $channel [join $text "\n"]
close $channel
if {[info exists ::env(HANDOFF_FACTS)]} {
    set channel [open $::env(HANDOFF_FACTS) w]
    puts $channel [join $facts "\n"]
    close $channel
}

puts "handoff sdc $level $mode $corner: [llength $text] lines, references [join [dict keys $resolved] {, }]"
