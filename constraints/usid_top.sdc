# usid_top constraints in ps and fF, for the func (default) and shift modes

set usid_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set usid_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(USID_MODE)]} {
    set usid_mode $::env(USID_MODE)
}
if {$usid_mode ni {func shift}} {
    error "the mode must be func or shift, not $usid_mode"
}

# Clocks
if {$usid_mode eq "func"} {
    set core_period 889
    set ahb_period 2000
} else {
    set core_period 10000
    set ahb_period 10000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ahb -period $ahb_period [get_ports clk_ahb]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_ahb]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ahb}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan_en holds every scan flop on D in function mode and on SI in shift mode. The flow leaves
# it free, so that the shift paths get their hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis [expr {$usid_mode eq "shift"}] [get_ports scan_en]
}

# Drivers and loads. The block's timing views leave the driving cell out, since it would
# count into every arc.
if {![info exists ::usid_no_drivers]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port groups
set header_inputs [get_ports {hdr* bubble_gnt}]
set result_outputs [get_ports res*]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp irq}]

set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 48} {incr bit} {
    lappend core_scan_in [get_ports "scan_in\[$bit\]"]
    lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set ahb_scan_in [get_ports {scan_in[48] scan_in[49]}]
set ahb_scan_out [get_ports {scan_out[48] scan_out[49]}]

# Port budgets
source /opt/signoff/sdc.tcl

# The tester drives the scan ports only in shift mode, where it takes half the period. Function
# mode gives it 100 ps each way, which leaves the top's scan wires most of the period there too.
if {$usid_mode eq "func"} {
    set scan_delay 100
} else {
    set scan_delay [expr {$core_period / 2}]
}

set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 580 $header_inputs
set_input_delay {*}$core -min 0 $header_inputs
set_output_delay {*}$core -max 580 [get_ports bubble_req]
set_output_delay {*}$core -min 0 [get_ports bubble_req]
set_output_delay {*}$core -max 440 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs
set_input_delay {*}$core -max $scan_delay $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $scan_delay $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

set ahb [at_mean_arrival clk_ahb]
set_input_delay {*}$ahb -max 900 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set_output_delay {*}$ahb -max 900 $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs
set_input_delay {*}$ahb -max $scan_delay $ahb_scan_in
set_input_delay {*}$ahb -min 0 $ahb_scan_in
set_output_delay {*}$ahb -max $scan_delay $ahb_scan_out
set_output_delay {*}$ahb -min 0 $ahb_scan_out

# Both resets are asynchronous and enter through usid_reset_sync, so bound the raw input
# by one core period instead of timing it against a clock
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_core_n rst_ahb_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ahb_n}]

# The clocks are asynchronous. Every path between them is a Gray pointer, a handshake or the
# interrupt flag into a synchronizer, or data that such a synchronizer qualifies, so bound
# each crossing by one core period and drop its hold check
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ahb]
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ahb]
