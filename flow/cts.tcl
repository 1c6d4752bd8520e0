# Clock tree and repair at the slow and fast corners

set corners {SS FF}
source flow/common.tcl
read_stage place
read_constraints
set_routing_layers -signal M2-M6 -clock M2-M6

# The tree ends up on the upper layers. The platform's clock value has
# nearly three times the resistance of M5.
set_wire_rc -clock -layer M5

set clock_buffer BUFx12_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set macro_buffer BUFx4_ASAP7_75t_L
set setup_margin 20
set hold_margin 10

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Macros off the clock
set macro_pins {}
foreach inst [macro_instances] {
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    fail "[$inst getName]/clk is not on clk_core"
  }
  $pin disconnect
  lappend macro_pins $pin
}

# Halves a list of {x y item} across its longer side until no part holds
# more than size items or spans more than span, in database units
proc split_by_place {items size span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $size && max($width, $height) <= $span || [llength $items] == 1} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_by_place [lrange $sorted $half end] $size $span]
}

# Copies of a clock gate, one for each group of its registers, each placed
# among its group; returns the names of the gate and its copies
proc split_clock_gate {gate size span} {
  set block [ord::get_db_block]
  set output [$gate findITerm GCLK]
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output} {
      lappend sinks [list {*}[iterm_center $iterm] $iterm]
    }
  }
  set names {}
  set index 0
  foreach group [split_by_place $sinks $size [ord::microns_to_dbu $span]] {
    if {$index == 0} {
      set copy $gate
    } else {
      set name [$gate getName]_copy$index
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
    }
    set x [tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]]
    set y [tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]]
    $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $copy setPlacementStatus PLACED
    lappend names [$copy getName]
    incr index
  }
  return $names
}

# Each clock gate is split so that every copy drives 12 registers or fewer,
# all within 40 um, as a leaf of the tree. Left whole, a gate sits two or
# three levels above its registers. S1's gate, enabled straight from
# hdr_valid, then missed its setup by 80 ps. A copy whose registers spread
# over 70 um gave them 66 ps of clock slew at TT, against a limit of 60.
set leaf_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend leaf_gates {*}[split_clock_gate $inst 12 40.0]
  }
}

# The port buffer behind a gate's enable, through repeaters, or NULL
proc enable_port_buffer {gate} {
  set net [[$gate findITerm ENA] getNet]
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return NULL
    }
    set input [[[$driver getInst] findITerm A] getNet]
    foreach bterm [$input getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$driver getInst]
      }
    }
    set net $input
  }
  return NULL
}

# Copies far from the port that enables them move part of the way toward
# its buffer. S1's copies for a few registers 90 um east of hdr_valid kept
# 22 ps of wire on their enable, whose budget is 222 ps less the gate's lead
# on its registers, and the farthest missed by 0.5 ps at sign-off. A copy
# over 30 um away moves a third of the distance beyond that, which its few
# registers take as clock wire.
set pulled 0
foreach name $leaf_gates {
  set gate [$block findInst $name]
  set source [enable_port_buffer $gate]
  if {$source eq "NULL"} {
    continue
  }
  lassign [$gate getLocation] x y
  lassign [$source getLocation] source_x source_y
  set distance [expr {abs($x - $source_x) + abs($y - $source_y)}]
  set reach [ord::microns_to_dbu 30.0]
  if {$distance <= $reach} {
    continue
  }
  set share [expr {($distance - $reach) / 3.0 / $distance}]
  $gate setLocation [expr {round($x + ($source_x - $x) * $share)}] [expr {round($y + ($source_y - $y) * $share)}]
  incr pulled
}
puts "cts: $pulled leaf gates far from the port that enables them moved toward its buffer"

detailed_placement

# The layout tool's own options, such as a bound on skew, come from the hooks
set tree_options {}
if {[info procs clock_tree_options] ne ""} {
  set tree_options [clock_tree_options $leaf_gates]
}
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] {*}$tree_options

# The input of the leaf buffer of the register nearest to a point
proc branch_net_near {x y} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {![string match SDFH* [[$inst getMaster] getName]] || $clock_pin eq "NULL"} {
      continue
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [iterm_center $clock_pin] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [[[$driver getInst] findITerm A] getNet]
      set best_distance $distance
    }
  }
  return $best
}

# Macros back on the register tree, each behind a buffer of its own one
# level above the leaf buffer of the nearest register. On a leaf or branch
# net itself, a macro's pin and wire slowed that net's registers by 60 ps.
# The buffer is a BUFx4: a BUFx12 by the pin, at the end of a row far from
# the straps, was the pipe's worst point of drop at 0.71%.
foreach pin $macro_pins {
  set name [[$pin getInst] getName]
  set net [branch_net_near {*}[iterm_center $pin]]
  if {$net eq ""} {
    fail "no clock net near $name"
  }
  $pin connect $net
  insert_buffer -buffer_cell $macro_buffer -load_pins [get_pins $name/clk] -buffer_name ${name}_clock -net_name ${name}_clock
  puts "macro clock: $name on [$net getName]"
}

proc mean_insertion {corner} {
  estimate_parasitics -placement
  set times [dict get [register_arrivals] $corner]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Tree buffers off the ends of the rows beside the macros. Those rows meet
# the halo with an end cap, and their rails there draw from one side: in
# the ECMP partition two BUFx12 at one such row end, on a shared VSS rail,
# dropped 0.502% against the limit of 0.5%. A buffer within 1.5 um of a
# halo moves 2 um further into its row, and legalization settles it.
set halo_reach [ord::microns_to_dbu 1.5]
set halo_step [ord::microns_to_dbu 2.0]
set halo_width [ord::microns_to_dbu $macro_halo]
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro [macro_instances] {
    set edge [$macro getBBox]
    if {[$box yMax] <= [$edge yMin] - $halo_width || [$box yMin] >= [$edge yMax] + $halo_width} {
      continue
    }
    lassign [$inst getLocation] x y
    set east [expr {[$edge xMax] + $halo_width}]
    set west [expr {[$edge xMin] - $halo_width}]
    if {[$box xMin] >= $east && [$box xMin] - $east < $halo_reach} {
      $inst setLocation [expr {$east + $halo_step}] $y
      incr moved
    } elseif {[$box xMax] <= $west && $west - [$box xMax] < $halo_reach} {
      $inst setLocation [expr {$west - $halo_step - [$box dx]}] $y
      incr moved
    }
  }
}
if {$moved} {
  detailed_placement
}
puts "cts: $moved tree buffers moved off the row ends beside the macros"

# Delay at the root up to the target that both partitions share, so that
# the top's equal branches align the hop registers
set ::clock_tree_built 1
set target [dict get $clock_insertion_target SS]
set delays 0
while {[mean_insertion SS] < $target - 9} {
  if {[incr delays] > 6} {
    fail "six buffers at the root do not reach $target ps"
  }
  insert_buffer -net [$clock_net getName] -buffer_cell $delay_buffer -buffer_name clock_delay -net_name clock_delay
}
puts "root delay: $delays buffers"

# Constraints again, for budgets from the mean arrival. The tree's wires
# must be estimated first, which the loop above has done.
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set out $build/cts
file mkdir $out
report_insertion $out/clock_before.txt
report_clock_skew > $out/skew.txt

# Repair at both corners
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin

# Repair sizes most leaf gates for their enables, but it sets apart ends
# far behind the others. A leaf gate that still misses on its enable and
# still has synthesis's ICGx1 or RVT takes ICGx2 in LVT: S1's copy for a
# lone register 84 um from hdr_valid kept ICGx1 in RVT, with 73 ps of setup
# on its enable at SS, and ended 38 ps short here and 16.8 ps short after
# routing. Raising every leaf gate before the tree made the tree 36 ps
# slower, and larger sizes load hdr_valid's other gates.
proc enable_slack {gate} {
  set worst Inf
  foreach path [find_timing_paths -path_delay max -to [get_pins $gate/ENA] -group_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
  }
  return $worst
}
set resized 0
foreach name $leaf_gates {
  set gate [$block findInst $name]
  if {![regexp {^ICGx(\d+)_ASAP7_75t_(\w+)$} [[$gate getMaster] getName] -> drive vt] || ($drive >= 2 && $vt eq "L")} {
    continue
  }
  set slack [enable_slack $name]
  if {$slack >= 0} {
    continue
  }
  set before [[$gate getMaster] getName]
  replace_cell $name ICGx[expr {max($drive, 2)}]_ASAP7_75t_L
  puts [format "cts: leaf gate %s from %s to %s, enable slack %.1f ps from %.1f ps" $name $before \
    [[$gate getMaster] getName] [enable_slack $name] $slack]
  incr resized
}
puts "cts: $resized leaf gates sized for their enables"

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
report_insertion $out/clock.txt
report_clock_skew >> $out/skew.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout input_pin} > $out/paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $out/hold_paths.txt
report_corner_slack $out/slack.txt

write_stage cts
