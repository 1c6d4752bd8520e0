# Parasitics of a routed DEF by OpenRCX, with the kit's via resistances, as
# sign-off extracts them. The layout tool's own extractor read the top's clock
# branches up to 8 ps off sign-off at SS (run 033), too far for clock balance
# and for the partitions' timing views.

foreach lef $::env(RCX_LEFS) {
    read_lef $lef
}
read_def $::env(RCX_DEF)

# The technology LEF has no cut resistance. The kit gives it in kOhm for the
# flow's estimates, and the extractor reads it from the layers in Ohm.
set tech [ord::get_db_tech]
set channel [open $::env(RCX_SET_RC)]
set cuts 0
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
        [$tech findLayer $layer] setResistance [expr {$kohms * 1000.0}]
        incr cuts
    }
}
close $channel
if {$cuts == 0} {
    puts "rcx FAIL: no via resistance in $::env(RCX_SET_RC)"
    exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_SPEF)
puts "rcx PASS: $cuts via layers, [file size $::env(RCX_SPEF)] bytes"
