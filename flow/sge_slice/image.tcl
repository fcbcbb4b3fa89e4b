# Picture of a placed DEF

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach name {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
              fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
  read_lef $lef_dir/$name.lef
}
foreach lef [split [expr {[info exists ::env(IMAGE_LEFS)] ? $::env(IMAGE_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(DEF_IN)

set resolution 0.1
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_OUT)
