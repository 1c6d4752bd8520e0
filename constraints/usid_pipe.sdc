# usid_pipe constraints, func and shift modes (ps, fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(USID_MODE)]} {
  set mode $::env(USID_MODE)
}
set period [expr {$mode eq "shift" ? 10000 : 889}]

# clk_core
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The action macros have a typical view only, so they carry 10% either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x34]

# Environment
if {![info exists ::usid_no_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Headers from the parser: parser 580, wire 60, pipe 222
set_input_delay {*}$outside -max [expr {$period - 222}] [get_ports hdr_*]
set_input_delay {*}$outside -min 0 [get_ports hdr_*]

# Hop out to the ECMP: pipe 300, wire 60, ECMP 502. A launching partition
# holds its hop outputs 30 ps past its mean clock edge, and the top's tree may
# skew the two partitions by 20 ps, which leaves 10 ps at a hop input.
set hop_out [get_ports {ecmp_key* ecmp_range_valid ecmp_base* ecmp_count*}]
set_output_delay {*}$outside -max [expr {$period - 300}] $hop_out
set_output_delay {*}$outside -min -30 $hop_out

# Hop back from the ECMP: ECMP 300, wire 60, pipe 502
set hop_in [get_ports {ecmp_member* ecmp_status*}]
set_input_delay {*}$outside -max [expr {$period - 502}] $hop_in
set_input_delay {*}$outside -min 10 $hop_in

# Result through the ECMP lane to the east pins: pipe 160
set_output_delay {*}$outside -max [expr {$period - 160}] [get_ports res_*]
set_output_delay {*}$outside -min 0 [get_ports res_*]

# Update bus, reset and scan from the top: top 300, wire 200, pipe 362
set north_in [get_ports {upd_* rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max [expr {$period - 362}] $north_in
set_input_delay {*}$outside -min 0 $north_in

# Events and scan to the top: pipe 300, wire 200, top 362
set north_out [get_ports {evt_* scan_out*}]
set_output_delay {*}$outside -max [expr {$period - 300}] $north_out
set_output_delay {*}$outside -min 0 $north_out

if {[info exists ::env(SIGNOFF_MODE)]} {
  # Scan enable is a constant in each sign-off mode, 0 in func and 1 in shift
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
} else {
  # The flow leaves scan_en free for hold repair of the shift paths, and it changes only between shifts
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  # Hold of the same ten-cycle window
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}
