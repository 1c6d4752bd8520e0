# Libraries and wire models shared by every stage of the top

foreach lib $::env(TOP_LIBS) {
    read_liberty $lib
}

proc read_top_constraints {} {
    read_sdc $::env(TOP_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(TOP_DONT_USE)
}

proc save_stage {name} {
    write_db $::env(TOP_BUILD)/$name.odb
    write_def $::env(TOP_BUILD)/$name.def
}
