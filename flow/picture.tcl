# Picture of a placed or routed partition, drawn by OpenROAD from the DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $::env(MACROS) {
  read_lef $platform/lef/$master.lef
}
read_def $::env(DEF)

# The supply straps and the wires above M2 would cover the cells, so
# they are left out. Macros keep their outlines and instance names.
set options {}
foreach control {"Nets/Power" "Nets/Ground" "Misc/Instances/Pins" "Misc/Instances/Blockages" "Tracks/Pref" \
    "Tracks/Non Pref" "Instances/Physical/Fill cell" "Layers/M3" "Layers/M4" "Layers/M5" "Layers/M6" "Layers/V2" "Layers/V3" \
    "Layers/V4" "Layers/V5"} {
  lappend options -display_option [list $control false]
}
lappend options -display_option [list "Misc/Instances/Names" true]

# um per pixel: fine for the placement, coarser for the routed picture, where the macro names still fit
set resolution 0.05
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(PNG)
