# Final layout

set clock_tree_built 1
source [file dirname [info script]]/setup.tcl

# Check the routed database
check_placement
source $::env(WIRING_CHECK)

# Write the database, DEF and netlist
source [file dirname [info script]]/save.tcl
write_sdc $stage_dir/$top.sdc

# List the spare cells for the hand-off
source [file dirname [info script]]/spare_list.tcl
puts "final: [write_spare_list [ord::get_db_block] $stage_dir/$top.spares.txt] spare cells listed"

# List the LEF and GDS files for the stream
set gds_tags [dict create LVT L RVT R SLVT SL]
set lefs [concat [list $tech_lef] [cell_lefs $layout_flavours]]
set gds {}
foreach vt $layout_flavours {
  lappend gds $platform_dir/gds/asap7sc7p5t_28_[dict get $gds_tags $vt]_220121a.gds
}
set file [open $stage_dir/stream.txt w]
puts $file "tech $platform_dir/KLayout/asap7.lyt"
foreach lef $lefs {
  puts $file "lef $lef"
}
foreach file_name $gds {
  puts $file "gds $file_name"
}
foreach master $macro_masters {
  puts $file "abstract $master"
}
close $file
puts "final: wrote $stage_dir/stream.txt"
