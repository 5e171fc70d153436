# Congestion pictures

# Read the technology, the cells and the macros, then the routed DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram7_2048x39.lef
read_def $::env(PICTURE_DEF)

# Draw each crop with its signal and clock wires, without the supply grid
# Each crop is a name and a box in microns, as "name x0 y0 x1 y1; ..."
foreach crop [split $::env(PICTURE_CROPS) ";"] {
  lassign [string trim $crop] name x0 y0 x1 y1
  set png $::env(PICTURE_DIR)/$name.png
  save_image -area [list $x0 $y0 $x1 $y1] -width 700 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal true} \
    -display_option {Nets/Clock true} \
    -display_option {Instances/StdCells/* true} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Pins false} \
    $png
  puts "congestion_picture: wrote $png"
}
exit
