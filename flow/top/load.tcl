# Libraries, corners and wire models shared by every stage of the top

set top_corners SS
if {[info exists ::env(TOP_CORNERS)]} {
    set top_corners $::env(TOP_CORNERS)
}

if {[llength $top_corners] > 1} {
    define_corners {*}$top_corners
    foreach corner $top_corners {
        foreach lib $::env(TOP_LIBS_$corner) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $::env(TOP_LIBS_$top_corners) {
        read_liberty $lib
    }
}

# M7 supply straps, VSS then VDD, in um. The floorplan keeps the north pins clear of them.
set m7_straps {width 0.544 spacing 0.576 pitch 10.8 offset 5.4}

# M8 and M9 mesh, the two nets alternating, and the bump array on M9 (see the partition
# floorplans' power section for the pitch)
set mesh_straps {width 1.6 spacing 1.0 pitch 5.2 offset 2.0}
set bumps {pitch 30.0 pad 14.0}

proc read_top_constraints {} {
    read_sdc $::env(TOP_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(TOP_DONT_USE)
    if {[info exists ::env(LAYOUT_HOOKS)]} {
        source $::env(LAYOUT_HOOKS)
    }
}

proc save_stage {name} {
    write_db $::env(TOP_BUILD)/$name.odb
    write_def $::env(TOP_BUILD)/$name.def
}

proc fail {message} {
    puts "FLOW-FAIL: $message"
    exit 1
}
