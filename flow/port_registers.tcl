# Port registers of a partition: the registers that a port's path starts or
# ends at, by port group. scan_en is left out, since it reaches every register.

set port_groups {
    usid_pipe {
        header {hdr_*}
        hop_out {ecmp_key* ecmp_range_valid ecmp_base* ecmp_count*}
        hop_in {ecmp_member* ecmp_status*}
        result {res_*}
        update {upd_*}
        events {evt_*}
        reset_scan {rst_n scan_in* scan_out*}
    }
    usid_ecmp {
        hop_in {hop*_key* hop*_range_valid hop*_base* hop*_count*}
        hop_out {hop*_member* hop*_status*}
        feedthrough_in {in*}
        feedthrough_out {res*}
        update {upd_*}
        events {evt_*}
        reset_scan {rst_n scan_in* scan_out*}
    }
}

# Clock pins of the port registers, as a dict of register name (inside the
# partition) to {group clock_pin}. The prefix is the instance path in a flat
# session and empty for the partition alone.
proc port_register_pins {prefix master} {
    global port_groups
    set groups {}
    dict for {group patterns} [dict get $port_groups $master] {
        if {$prefix eq ""} {
            set pins [get_ports -quiet $patterns]
        } else {
            set pins [get_pins -quiet [lmap pattern $patterns { string cat $prefix $pattern }]]
        }
        if {![llength $pins]} {
            error "no pins in group $group of $master"
        }
        set inputs {}
        set outputs {}
        foreach pin $pins {
            if {[get_property $pin direction] eq "input"} {
                lappend inputs $pin
            } else {
                lappend outputs $pin
            }
        }
        set data {}
        if {[llength $inputs]} {
            set data [concat $data [get_fanout -from $inputs -endpoints_only -flat]]
        }
        if {[llength $outputs]} {
            set data [concat $data [get_fanin -to $outputs -startpoints_only -flat]]
        }
        foreach pin $data {
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} {
                continue
            }
            set name [get_full_name $cell]
            if {[string match $prefix* $name] && ![dict exists $groups $name]} {
                dict set groups $name $group
            }
        }
    }
    set found {}
    foreach clock_pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        set cell [get_full_name [get_cells -of_objects $clock_pin]]
        if {[dict exists $groups $cell] && ![get_property [get_cells $cell] is_macro]} {
            dict set found [string range $cell [string length $prefix] end] [list [dict get $groups $cell] $clock_pin]
        }
    }
    if {![dict size $found]} {
        error "no port register in $master"
    }
    return $found
}
