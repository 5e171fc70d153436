# Stage report

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage [file tail $stage_dir]
set report [open $stage_dir/report.txt w]
set figures [open $stage_dir/figures.txt w]

# Return the module path of a pin's instance, or top
proc module_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [get_full_name [$pin instance]]
  set cut [string last . $name]
  expr {$cut < 0 ? "top" : [string range $name 0 [expr {$cut - 1}]]}
}

# Count cells by flavour and area
set cells 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set spare_cells 0
set spare_area 0.0
set by_flavour [dict create LVT 0 RVT 0 SLVT 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP}} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[string match spare_* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    switch -regexp -- [$master getName] {
      {_SL$} { dict incr by_flavour SLVT }
      {_L$} { dict incr by_flavour LVT }
      {_R$} { dict incr by_flavour RVT }
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area + $tap_area) / $core_area}]
set slvt_share [expr {100.0 * [dict get $by_flavour SLVT] / $cells}]

# Time the worst paths at the slow corner
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set paths [find_timing_paths -path_delay max -group_path_count $report_paths -endpoint_path_count 1 -sort_by_slack]
set paths [lrange [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $paths] 0 [expr {$report_paths - 1}]]
set module_worst [dict create]
set module_failing [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count $module_paths -endpoint_path_count 1] {
  set module [lindex [split [module_of [$path pin]] .] 0]
  set slack [sta::time_sta_ui [$path slack]]
  if {![dict exists $module_worst $module] || $slack < [dict get $module_worst $module]} {
    dict set module_worst $module $slack
  }
  if {$slack < 0} {
    dict incr module_failing $module
  }
}
set stall [find_timing_paths -from [get_cells $stall_register] -path_delay max -group_path_count 1]
if {![llength $stall]} {
  error "$stage: no timed path from $stall_register"
}
set stall_slack [sta::time_sta_ui [[lindex $stall 0] slack]]
set stall_loads [llength [get_fanout -from [get_pins -of_objects [get_cells $stall_register] -filter "direction == output"] -endpoints_only]]

# Write the figures
puts $report "Stage $stage"
puts $report ""
puts $report [format "%-28s %10d" "standard cells" $cells]
puts $report [format "%-28s %10.1f" "cell area (um2)" $cell_area]
puts $report [format "%-28s %10d" "spare cells" $spare_cells]
puts $report [format "%-28s %10.1f" "spare cell area (um2)" $spare_area]
puts $report [format "%-28s %10.1f" "utilization (%)" $utilization]
puts $report [format "%-28s %10.1f" "SLVT share (%)" $slvt_share]
puts $report [format "%-28s %10.1f" "worst setup slack (ps)" $wns]
puts $report [format "%-28s %10.1f" "total negative slack (ps)" $tns]
puts $report [format "%-28s %10.1f" "stall_q worst slack (ps)" $stall_slack]
puts $report [format "%-28s %10d" "stall_q endpoints" $stall_loads]
puts $report ""
puts $report "Worst setup slack by module"
puts $report [format "%-20s %9s %8s" module "slack" "failing"]
foreach {module slack} [lsort -real -stride 2 -index 1 $module_worst] {
  set failing [expr {[dict exists $module_failing $module] ? [dict get $module_failing $module] : 0}]
  puts $report [format "%-20s %9.1f %8d" $module $slack $failing]
}
puts $report ""
puts $report "Worst endpoints"
puts $report [format "%9s  %-40s %-40s %s" "slack" "end module" "start module" "endpoint / startpoint"]
foreach path $paths {
  set end [$path pin]
  set start [$path startpoint]
  puts $report [format "%9.1f  %-40s %-40s %s / %s" [sta::time_sta_ui [$path slack]] [module_of $end] [module_of $start] \
    [get_full_name $end] [get_full_name $start]]
}
close $report
foreach {name value} [list cells $cells cell_area $cell_area spare_cells $spare_cells spare_area $spare_area utilization $utilization slvt_share $slvt_share \
                        wns $wns tns $tns stall_slack $stall_slack] {
  puts $figures "$name $value"
}
close $figures
puts [format "%s: %d cells and %d spare, utilization %.1f%%, WNS %.1f ps, TNS %.1f ps, stall_q slack %.1f ps" \
  $stage $cells $spare_cells $utilization $wns $tns $stall_slack]
