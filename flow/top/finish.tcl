# usid_top fill, final checks, the hand-over files and timing on extracted wires

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock.tcl]
read_db $::env(TOP_BUILD)/5_route.odb
set ::clock_tree_built 1
read_top_constraints

set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# Fillers carry only the rails, so no wire moves
set fillers {}
foreach vt {R L} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# Supply: the rails, the M7 straps and the M8/M9 mesh in one piece with every partition's M6 pins
foreach net {VDD VSS} {
    check_power_grid -net $net
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}

# Written before extraction, which drops the router's patches
save_stage 6_final
write_verilog $::env(TOP_BUILD)/6_final.v

# The router's checker afresh. A marker fails the stage at its end, after the reports, so that the
# layout can still be looked at and judged.
file delete $reports/6_drc.rpt
drt::check_drc -output_file $reports/6_drc.rpt
if {![file exists $reports/6_drc.rpt]} {
    fail "the checker wrote no $reports/6_drc.rpt"
}
set channel [open $reports/6_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
puts "finish: router markers $markers"

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/6_final.spef
balance_extract final
report_balance $reports/6_final_clock.txt finish
report_corner_slack finish
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/6_final_drv.rpt
report_clock_skew -digits 1 > $reports/6_final_skew.txt
report_design_area > $reports/6_final_area.rpt

if {$markers > 0} {
    fail "$markers router markers, see $reports/6_drc.rpt"
}
