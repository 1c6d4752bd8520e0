# Clock arrival at the partitions' pins and registers and at the top's registers

set partitions {u_pipe0 u_pipe1 u_pipe2 u_pipe3 u_ecmp}

# Insertion delay of a partition at one corner, midway between the early and late clock tree
# paths of its Liberty view at the given slew
proc view_insertion {master corner slew} {
    global view_tables
    if {![info exists view_tables($master,$corner)]} {
        set view_tables($master,$corner) [view_clock_tables $master $corner]
    }
    set times {}
    foreach {index values} $view_tables($master,$corner) {
        lappend times [interpolate $index $values $slew]
    }
    expr {([lindex $times 0] + [lindex $times 1]) / 2}
}

# The early and late clock tree path tables of a partition's view at one corner, each as its slews
# and times, read once a session
proc view_clock_tables {master corner} {
    set path ""
    foreach lib $::env(TOP_LIBS_$corner) {
        if {[file tail $lib] eq "${master}_$corner.lib"} {
            set path $lib
        }
    }
    if {$path eq ""} {
        fail "no Liberty view of $master at $corner"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp {pin\("clk_core"\)\s*\{(.*?)\n    \}} $text -> pin_text]} {
        fail "$path has no clk_core pin"
    }
    set tables {}
    foreach kind {min max} {
        if {![regexp "timing_type : ${kind}_clock_tree_path;.*?cell_rise\\((\\w+)\\) \{\\s*values\\(\"(\[^\"\]*)\"" \
                $pin_text -> template values]} {
            fail "$path has no ${kind}_clock_tree_path on clk_core"
        }
        if {![regexp "lu_table_template\\($template\\) \{\[^\}\]*index_1\\(\"(\[^\"\]*)\"" $text -> index]} {
            fail "$path has no template $template"
        }
        lappend tables [split $index ,] [split $values ,]
    }
    return $tables
}

proc interpolate {xs ys x} {
    set last [expr {[llength $xs] - 2}]
    for {set i 0} {$i < $last && $x > [lindex $xs [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $xs $i [expr {$i + 1}]] x0 x1
    lassign [lrange $ys $i [expr {$i + 1}]] y0 y1
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# Early and late rising arrival, and the worst rising slew, at a pin and corner
proc pin_timing {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        fail "no clk_core arrival at $pin"
    }
    with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
    if {![regexp {\^ [-\d.]+:([-\d.]+)} $text -> slew]} {
        fail "no slew at $pin"
    }
    list [expr {($early + $late) / 2}] $slew
}

# Partitions' pin arrival and register mean, and the top registers' mean, at a corner
proc clock_balance {corner} {
    global partitions
    set result {}
    set register_sum 0
    foreach name $partitions {
        lassign [pin_timing $name/clk_core $corner] arrival slew
        set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
        set registers [expr {$arrival + [view_insertion $master $corner $slew]}]
        dict set result pins $name [list $arrival $slew $registers]
        set register_sum [expr {$register_sum + $registers}]
    }
    dict set result partitions [expr {$register_sum / [llength $partitions]}]
    set times {}
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        if {![get_property [$pin instance] is_macro]} {
            lappend times [lindex [pin_timing [get_full_name $pin] $corner] 0]
        }
    }
    dict set result top [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set result count [llength $times]
    return $result
}

proc report_balance {file stage} {
    global top_corners
    set report [open $file w]
    foreach corner $top_corners {
        set balance [clock_balance $corner]
        dict for {name timing} [dict get $balance pins] {
            lassign $timing arrival slew registers
            set line [format "%s %s pin %.1f ps, slew %.1f ps, registers %.1f ps" $corner $name $arrival $slew $registers]
            puts $report $line
            puts "$stage: $line"
        }
        set line [format "%s partitions' registers mean %.1f ps, top's %d registers mean %.1f ps" $corner \
            [dict get $balance partitions] [dict get $balance count] [dict get $balance top]]
        puts $report $line
        puts "$stage: $line"
    }
    close $report
}

proc report_corner_slack {stage} {
    global top_corners
    foreach corner $top_corners {
        puts [format "%s: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
}

# Parasitics extracted by OpenRCX as sign-off extracts them, for the clock balance and its reports.
# The layout tool's own extraction read the top's clock branches up to 8 ps off sign-off at SS.
proc balance_extract {tag} {
    set def $::env(TOP_BUILD)/balance_$tag.def
    set spef $::env(TOP_BUILD)/balance_$tag.spef
    write_def $def
    set ::env(RCX_LEFS) $::env(TOP_LEFS)
    set ::env(RCX_DEF) $def
    set ::env(RCX_SPEF) $spef
    set ::env(RCX_SET_RC) $::env(PLATFORM_DIR)/setRC.tcl
    set ::env(RCX_RULES) $::env(PLATFORM_DIR)/rcx_patterns.rules
    set log $::env(TOP_BUILD)/logs/balance_$tag.rcx.log
    if {[catch {exec openroad -exit -no_splash flow/rcx.tcl > $log 2>@1}] || [file size $spef] == 0} {
        fail "OpenRCX did not extract $def, see $log"
    }
    read_spef $spef
}
