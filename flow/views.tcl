# Liberty view of the placed or routed partition at one corner, for the top

source flow/common.tcl
set stage place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_stage $stage

source flow/port_registers.tcl

# The view's clock tree paths give the mean latency of the port registers,
# early and late, at each input slew of its table. The top's tree is balanced
# to their midpoint. As written, they span the earliest register to the
# latest SRAM clock pin, whose midpoint lay 10 to 18 ps above the port
# registers at SS (run 033).
proc port_clock_tree_paths {lib} {
  global design
  set registers [port_register_pins "" $design]
  set channel [open $lib]
  set text [read $channel]
  close $channel
  if {![regexp -indices {pin\("clk_core"\)\s*\{.*?\n    \}} $text pin_range]} {
    error "$lib has no clk_core pin"
  }
  set pin_text [string range $text {*}$pin_range]
  set port [get_ports clk_core]
  # Arrivals count from the clock's own edges, falling at half the period, and
  # the table from the edge at the port
  set edge_time(rise) 0.0
  set edge_time(fall) [expr {[get_property [get_clocks clk_core] period] / 2.0}]
  foreach kind {min max} {
    if {![regexp -indices "timing_type : ${kind}_clock_tree_path;.*?\n      \}" $pin_text arc_range]} {
      error "$lib has no ${kind}_clock_tree_path on clk_core"
    }
    set arc [string range $pin_text {*}$arc_range]
    foreach edge {rise fall} {
      if {![regexp "cell_${edge}\\((\\w+)\\) \\x7b\\s*values\\(\"(\[^\"\]*)\"" $arc -> template values]} {
        error "$lib has no cell_$edge table on the ${kind}_clock_tree_path"
      }
      if {![regexp "lu_table_template\\($template\\) \\x7b\[^\}\]*index_1\\(\"(\[^\"\]*)\"" $text -> index]} {
        error "$lib has no template $template"
      }
      set times {}
      foreach slew [split $index ,] {
        set_input_transition $slew $port
        set sum 0.0
        dict for {name entry} $registers {
          set arrival [get_property [lindex $entry 1] arrival_${kind}_$edge]
          if {$arrival eq ""} {
            error "no clock arrival at [get_full_name [lindex $entry 1]]"
          }
          set sum [expr {$sum + $arrival - $edge_time($edge)}]
        }
        lappend times [format %.2f [expr {$sum / [dict size $registers]}]]
      }
      regsub "(cell_${edge}\\($template\\) \\x7b\\s*values\\(\")\[^\"\]*" $arc "\\1[join $times ,]" arc
      puts "views: $kind clock tree path $edge, [dict size $registers] port registers: [join $times {, }] ps"
    }
    set pin_text [string replace $pin_text {*}$arc_range $arc]
    set arc_range [list [lindex $arc_range 0] [expr {[lindex $arc_range 0] + [string length $arc] - 1}]]
  }
  set text [string replace $text {*}$pin_range $pin_text]
  set_input_transition 0 $port
  set channel [open $lib w]
  puts -nonewline $channel $text
  close $channel
}

# write_timing_model would count the ports' driving cell into every arc
set usid_no_drivers 1

# Placement views have ideal clocks. The routed ones carry the tree and the
# port budgets that count from its mean arrival.
if {$stage eq "place"} {
  read_constraints
  estimate_parasitics -placement
  set name [dict get {SS slow TT typical FF fast} $corner]
  write_timing_model -library_name ${design}_$name -cell_name $design $build/place/abstract_$name.lib
} else {
  # The wires come before the constraints, whose reference register for the
  # budgets is measured on them, and again after, since the timer takes the
  # output loads of a later set_load only once the wires are read anew
  set spef $::env(VIEW_SPEF)
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints
  read_spef $spef
  set lib $build/$stage/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $lib
  port_clock_tree_paths $lib
}
