# Scan for the top's own flops: the swap after the floorplan and the chains after global placement.
# The partitions bring their chains stitched inside their abstracts.

# The reset synchronizers stay out of the chains. The other reset flops,
# such as the released flags and the reset register, are scanned.
set scan_excluded {u_resets.u_core_sync.* u_resets.u_core_seen_sync.* u_resets.u_queue_core_sync.* u_resets.u_queue_ahb_sync.* u_resets.u_ahb_sync.*}

# Chains per clock, as the specification numbers them
set scan_chains {clk_core {46 47} clk_ahb {48 49}}

proc swap_scan_flops {} {
    global scan_excluded
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_en [[$block findBTerm scan_en] getNet]

    # DFFHQNxN and SDFHxN both give QN = !D with SE low, so the swap keeps the function
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
            continue
        }
        set keep 0
        foreach pattern $scan_excluded {
            if {[string match $pattern $name]} {
                set keep 1
            }
        }
        if {$keep} {
            continue
        }
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $scan_en
        incr swapped
    }
    puts "scan: $swapped flops swapped"
}

# The clock port behind a clock pin, through buffers and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set net ""
        foreach other [$driver getITerms] {
            if {[$other isInputSignal] && [[$other getMTerm] getName] in {A CLK}} {
                set net [$other getNet]
            }
        }
        if {$net eq "" || $net eq "NULL"} {
            break
        }
    }
    error "scan: no clock port behind [[$iterm getInst] getName]"
}

proc output_net {inst block serial} {
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_link_$serial]
        $qn connect $net
    }
    return $net
}

# Removes a net that feeds nothing, with the buffers and tie cells behind it
proc remove_dead_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                return
            }
        }
        set next NULL
        if {$driver ne ""} {
            set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $inputs] > 1} {
                return
            }
            if {[llength $inputs] == 1} {
                set next [[lindex $inputs 0] getNet]
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

# Chains run through the flops of one clock in rows, alternately west and east, and each
# usid_sync second stage follows its first, so that no chain leaves a first stage for another flop
proc stitch_scan_chains {} {
    global scan_chains
    set block [ord::get_db_block]
    set row_height [ord::microns_to_dbu 0.27]

    set domains {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        dict lappend domains [clock_source [$inst findITerm CLK]] $inst
    }

    set serial 0
    dict for {clock ports} $scan_chains {
        if {![dict exists $domains $clock]} {
            error "scan: no scan flops on $clock"
        }
        set second {}
        set rows {}
        foreach inst [dict get $domains $clock] {
            set name [$inst getName]
            if {[regexp {^(.*sync.*)\.q(\[\d+\])?(.*)$} $name -> head bit tail]} {
                set first "$head.meta$bit$tail"
                if {[$block findInst $first] ne "NULL"} {
                    dict set second $first $inst
                    continue
                }
            }
            lassign [$inst getLocation] x y
            dict lappend rows [expr {$y / $row_height}] [list $x $inst]
        }
        set order {}
        set west_first 1
        foreach row [lsort -integer [dict keys $rows]] {
            set line [lsort -integer -index 0 [dict get $rows $row]]
            if {!$west_first} {
                set line [lreverse $line]
            }
            set west_first [expr {!$west_first}]
            foreach entry $line {
                set inst [lindex $entry 1]
                lappend order $inst
                if {[dict exists $second [$inst getName]]} {
                    lappend order [dict get $second [$inst getName]]
                }
            }
        }

        set length [expr {([llength $order] + [llength $ports] - 1) / [llength $ports]}]
        foreach port $ports {
            set end [expr {min($length, [llength $order]) - 1}]
            if {[dict exists $second [[lindex $order $end] getName]]} {
                incr end
            }
            set chain [lrange $order 0 $end]
            set order [lrange $order [expr {$end + 1}] end]

            set scan_in [$block findBTerm "scan_in\[$port\]"]
            set net [$scan_in getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block scan_in_$port]
                $scan_in connect $net
            }
            foreach inst $chain {
                [$inst findITerm SI] connect $net
                set net [output_net $inst $block [incr serial]]
            }

            # The RTL ties the port low until now
            set scan_out [$block findBTerm "scan_out\[$port\]"]
            set tied [$scan_out getNet]
            $scan_out disconnect
            remove_dead_driver $tied
            $scan_out connect $net
            puts "scan: chain $port on $clock, [llength $chain] flops"
        }
    }
}
