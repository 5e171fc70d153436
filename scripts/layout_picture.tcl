# Layout picture

# Read the technology, the cells and the macros, then the placed or routed DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram7_2048x39.lef
read_def $::env(PICTURE_DEF)

# Show cells and macros, and the signal and clock wires of a routed layout, without the grid
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
save_image -width 600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $wires] \
  -display_option [list Nets/Clock $wires] \
  -display_option {Instances/StdCells/* true} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_PNG)
exit
