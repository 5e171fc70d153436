# Hold paths of the routed layout

set clock_tree_built 1
source [file dirname [info script]]/../flow/setup.tcl
set mode $::env(LAYOUT_MODE)
set offsets_dir $::env(HOLD_OFFSETS_DIR)
source [file dirname [info script]]/hold_paths.tcl

# Time the extracted wires as the ECO stage does
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Report the listed ends at each corner
foreach {corner kit} $corner_kit {
  set list $offsets_dir/endpoints_${mode}_$kit.tsv
  if {![file exists $list]} {
    puts "hold_offsets: no $list, so $kit is skipped"
    continue
  }
  puts "hold_offsets: $mode at $kit, worst hold [format %.3f [sta::worst_slack -min -corner $corner]] ps"
  write_hold_paths $list $offsets_dir/layout_${mode}_$kit.txt [list -corner $corner]
}
