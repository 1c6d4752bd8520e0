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
# um per pixel: fine for the placement, coarser for the small routed picture
set resolution 0.05
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution $::env(PNG)
