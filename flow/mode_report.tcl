# Timing of a routed database in another mode

set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set mode $::env(LAYOUT_MODE)
set tag $::env(REPORT_TAG)

# Time the extracted wires and list what violates
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
reread_constraints
set report [open $stage_dir/${mode}_$tag.txt w]
set violations 0
foreach corner [dict keys $corner_kit] {
  set setup_ends [llength [find_timing_paths -path_delay max -corner $corner -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]]
  set hold_ends [llength [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]]
  set line [format "%s: %-7s %-5s setup %7.1f ps (%d ends below 0), hold %6.1f ps (%d ends below 0)" $mode $tag \
    $corner [sta::worst_slack -max -corner $corner] $setup_ends [sta::worst_slack -min -corner $corner] $hold_ends]
  puts $line
  puts $report $line
  incr violations [expr {$setup_ends + $hold_ends}]
}
set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
set line [format "%s: %-7s limits: %d slew, %d capacitance, %d fanout violations" $mode $tag {*}$limits]
puts $line
puts $report $line
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/${mode}_${tag}_limits.txt
incr violations [tcl::mathop::+ {*}$limits]
if {$violations && $tag ne "routed"} {
  error "$mode: $violations violations in $tag, see $stage_dir/${mode}_$tag.txt"
}
