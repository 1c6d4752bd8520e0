# laypnr settings that OpenROAD lacks, sourced by the layout stages after the constraints

# Repairs may swap a port's buffer for an inverter pair or drop it, and
# sign-off wants a buffer at every port
set_opt_config -keep_port_buffers 1
