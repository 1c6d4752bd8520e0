# Kit, libraries and stage checkpoints shared by every stage script

set design $::env(DESIGN)
set build build/$design
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)/$design
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source flow/$design.tcl

set vt_list {RVT LVT}
if {[info exists ::env(VT)]} {
  set vt_list $::env(VT)
}
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

if {![info exists place_density]} {
  set place_density 0.6
}

# Scan keeps out the reset synchronizers, and no chain may end on the first
# stage of a usid_sync
if {![info exists scan_excluded]} {
  set scan_excluded {*reset_sync*}
}
if {![info exists sync_first_stages]} {
  set sync_first_stages {*sync*.meta*}
}

# Keep-out round the macros, and the straps that pins on M5 must miss
set macro_halo 1.08
set pdn_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set pdn_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc read_kit {} {
  global platform lib_dir vt_list corner macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  set lef_tag {RVT R LVT L SLVT SL}
  foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $lef_tag $vt]_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
}

proc read_stage {stage} {
  global build
  read_kit
  read_db $build/$stage/$stage.odb
}

proc write_stage {stage} {
  global build
  file mkdir $build/$stage
  write_db $build/$stage/$stage.odb
}

# Constraints, wire values, and the cells that repairs may not use
proc read_constraints {} {
  global design platform
  read_sdc constraints/$design.sdc
  source $platform/setRC.tcl
  set_dont_use {*DFFHQx4* *DFFLQ* *DFFASRHQN* *DHL* *DLL* SDFL* *x1p*_ASAP7* *xp*_ASAP7*}
  if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
  }
}

# Stops the run with a message that the make rule shows
proc fail {message} {
  puts "FLOW-FAIL: $message"
  exit 1
}
