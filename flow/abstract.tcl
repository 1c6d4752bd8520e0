# Abstract of the routed partition for the top: one LEF with each layer's
# shapes grown to merge and one with every shape exact. flow/abstract.py
# joins them, exact along the edges, where the top's wires reach the pins.

source flow/common.tcl
read_stage route

file mkdir $build/abstract
write_abstract_lef $build/abstract/compact.lef
write_abstract_lef -bloat_factor 0 $build/abstract/exact.lef
