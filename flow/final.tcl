# Final layout

set clock_tree_built 1
source [file dirname [info script]]/setup.tcl

# Check the routed database
check_placement
source $::env(WIRING_CHECK)

# Count the decap and fill cells, and stop on a decap off the supplies
# The kit has no Liberty view of the decaps, so their count and area are all that the flow reports.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spacers [dict create decap {0 0.0} fill {0 0.0}]
set unsupplied 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    continue
  }
  set kind [expr {[string match DECAP* [$master getName]] ? "decap" : "fill"}]
  lassign [dict get $spacers $kind] count area
  dict set spacers $kind [list [incr count] [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
  if {$kind eq "decap"} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        incr unsupplied
      }
    }
  }
}
lassign [dict get $spacers decap] decap_cells decap_area
lassign [dict get $spacers fill] fill_cells fill_area
set decap_share [expr {$decap_cells ? 100 * $decap_area / ($decap_area + $fill_area) : 0.0}]
set file [open $stage_dir/decap.txt w]
puts $file "decap_cells $decap_cells"
puts $file [format "decap_area_um2 %.1f" $decap_area]
puts $file "fill_cells $fill_cells"
puts $file [format "fill_area_um2 %.1f" $fill_area]
puts $file [format "decap_share_of_free_sites_percent %.1f" $decap_share]
close $file
puts [format "final: %d decap cells, %.1f um2, %.1f%% of the free sites; %d fill cells, %.1f um2" \
  $decap_cells $decap_area $decap_share $fill_cells $fill_area]
if {!$decap_cells} {
  error "final: the layout has no decap cells"
}
if {$unsupplied} {
  error "final: $unsupplied decap supply pins are not on their supply net"
}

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
