# Every flop but the reset synchronizers' and the macro hold's becomes its scan twin

source flow/common.tcl
read_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  fail "no scan_en net"
}

# DFFHQNxN and SDFHxN share D, CLK and QN, and both store D with QN = !D, so
# the swap keeps the function. The chains then invert at every stage.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    continue
  }
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }

  set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}

global_connect

file mkdir $build/scan
set report [open $build/scan/scan.txt w]
puts $report "scan flops $swapped"
puts $report "kept out [llength $kept]"
foreach name $kept {
  puts $report "  $name"
}
close $report

write_stage scan
