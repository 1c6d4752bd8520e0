# Power grid: M1 and M2 rails, M5 and M6 straps, M6 pins for the top

source flow/common.tcl
read_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer straps} [list M5 $pdn_m5 M6 $pdn_m6] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $straps width] -spacing [dict get $straps spacing] \
    -pitch [dict get $straps pitch] -offset [dict get $straps offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros' supply bars are on M4 and cross the M5 straps. Turned on their
# side they run along them, so those are joined to M6 through stacked vias.
# A level may give its upright macros M5 straps of their own at half the
# core's pitch, in line with the core's straps and halfway between them
# (macro_m5_straps: the orientations and the pitch). The core's straps stop
# at such a macro's edges, so each of its orientations has a grid whose
# offset puts the straps on the core's lines from the macro's west edge. The
# grid has no halo north and south, so that the rows there keep the core's
# straps.
set upright {R0 R180 MX MY}
if {[info exists macro_m5_straps]} {
  set block [ord::get_db_block]
  set pitch [dict get $macro_m5_straps pitch]
  set core_offset [dict get $pdn_m5 offset]
  foreach orient [dict get $macro_m5_straps orients] {
    set upright [lsearch -all -inline -not -exact $upright $orient]
    set offsets {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $macro_masters || [$inst getOrient] ne $orient} {
        continue
      }
      set x [ord::dbu_to_microns [[$inst getBBox] xMin]]
      set offset [expr {fmod(fmod($core_offset - $x, $pitch) + $pitch, $pitch)}]
      lappend offsets [format %.3f $offset]
    }
    set offsets [lsort -unique $offsets]
    if {[llength $offsets] != 1} {
      fail "the $orient macros stand at [llength $offsets] offsets from the core's M5 straps: $offsets"
    }
    define_pdn_grid -name strapped_$orient -voltage_domains CORE -macro -cells $macro_masters \
      -orient [list $orient] -halo [list $macro_halo 0]
    add_pdn_stripe -grid strapped_$orient -layer M5 -width [dict get $pdn_m5 width] \
      -spacing [dict get $pdn_m5 spacing] -pitch $pitch -offset [lindex $offsets 0]
    add_pdn_connect -grid strapped_$orient -layers {M4 M5}
    add_pdn_connect -grid strapped_$orient -layers {M5 M6}
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient $upright \
  -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
define_pdn_grid -name turned_macros -voltage_domains CORE -macro -default -orient {R90 R270 MXR90 MYR90} \
  -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid turned_macros -layers {M4 M5}
add_pdn_connect -grid turned_macros -layers {M4 M6}

pdngen

file mkdir $build/pdn
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/pdn/$net.rpt
}

write_stage pdn
