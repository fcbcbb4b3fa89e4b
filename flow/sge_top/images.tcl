# Layout pictures from a DEF, for openroad with QT_QPA_PLATFORM=offscreen.
# IMAGE_DEF names the DEF, IMAGE_LEFS the block LEFs and IMAGE_DIR the folder.

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set name [file rootname [file tail $::env(IMAGE_DEF)]]
set folder [file normalize $::env(IMAGE_DIR)]
file mkdir $folder

# Cells and signal wires
save_image -resolution 0.3 -display_option {Instances/* true} -display_option {{Misc/Detailed view} true} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $folder/${name}.png

# Supply grid
save_image -resolution 0.3 -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power true} -display_option {Nets/Ground true} $folder/${name}_grid.png

# Routing congestion of a global route made here, with the placement view
if {[info exists ::env(CONGESTION_REPORT)]} {
  source [file join [file dirname [info script]] congestion.tcl]
  save_image -resolution 0.3 -display_option {Instances/* true} -display_option {Nets/* false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $folder/${name}_congestion.png
}
