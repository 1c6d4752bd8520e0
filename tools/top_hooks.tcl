# laypnr settings for the top that OpenROAD lacks, sourced by every top stage after the constraints

# Sign-off wants a buffer at every port, which repairs would otherwise swap or drop
set_opt_config -keep_port_buffers 1

# The tree builder spends skew on timing unless -max_skew bounds it
proc clock_tree_options {} {
    return {-max_skew 20}
}

# Nets that the routers keep to one layer, such as the clock trunk on M7
proc route_on_layer {layer nets} {
    set_net_routing -layers $layer {*}$nets
}

# Repair on extracted wires after detailed routing: it routes again what it changes and takes back a
# round that loses
proc repair_routed {setup_margin hold_margin drc_report} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_args {-skip_pin_swap} \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
        -route_args [list -output_drc $drc_report]
}
