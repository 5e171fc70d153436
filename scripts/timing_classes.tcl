# Setup slack by path class

# Time a placed database with ideal clocks and estimated wires, a later one with its tree
set stage [file tail [file dirname $::env(STAGE_INPUT)]]
set clock_tree_built [expr {$stage ni {floorplan pdn scan place}}]
source [file dirname [info script]]/../flow/setup.tcl
if {$stage in {route eco final}} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Classes, first match wins
# Each is a name and a test on the start pin, the end pin and the launch and capture clocks.
set classes {
  crossing   {$launch ne $capture}
  port       {$start_port || $end_port}
  stall      {[string match u_stall.stall_q* $start_cell]}
  sram_read  {$start_macro}
  sram_write {$end_macro}
  axi        {[string match u_axi_regs.* $end_cell]}
  lmcs       {[string match u_lmcs.* $end_cell]}
  chroma     {[string match u_chroma.* $end_cell]}
  luma_filter {[string match u_*pass.u_luma_filter.* $end_cell]}
  chroma_filter {[string match u_*pass.u_chroma_filter.* $end_cell]}
  decision   {[string match u_*pass.* $end_cell]}
  other      {1}
}
set aim [expr {[info exists ::env(SLACK_AIM)] ? $::env(SLACK_AIM) : 15.0}]
set near [expr {[info exists ::env(SLVT_WINDOW)] ? $::env(SLVT_WINDOW) : 60.0}]

# Return a pin's instance name, or the port
proc cell_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  get_full_name [$pin instance]
}

proc is_macro {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  string match fakeram* [get_property [$pin instance] ref_name]
}

# Take the worst path of every endpoint at the slow corner
set count_paths [expr {[info exists ::env(CLASS_PATHS)] ? $::env(CLASS_PATHS) : 200000}]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count $count_paths -endpoint_path_count 1]
set worst [dict create]
set example [dict create]
set below_zero [dict create]
set below_aim [dict create]
set ends [dict create]
foreach path $paths {
  set end [$path pin]
  set start [$path startpoint]
  set start_port [$start is_top_level_port]
  set end_port [$end is_top_level_port]
  set start_cell [cell_of $start]
  set end_cell [cell_of $end]
  set start_macro [is_macro $start]
  set end_macro [is_macro $end]
  set launch [get_name [$path startpoint_clock]]
  set capture [get_name [$path endpoint_clock]]
  set slack [sta::time_sta_ui [$path slack]]
  foreach {name test} $classes {
    if [expr $test] {
      break
    }
  }
  dict incr ends $name
  if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
    dict set worst $name $slack
    dict set example $name "[get_full_name $start] -> [get_full_name $end]"
  }
  if {$slack < 0} {
    dict incr below_zero $name
  }
  if {$slack < $aim} {
    dict incr below_aim $name
  }

  # Note the cells of the paths near the limit, to count their threshold flavours
  if {$slack < $near} {
    foreach point [$path points] {
      set pin [$point pin]
      if {![$pin is_top_level_port]} {
        set path_cells($name,[get_full_name [$pin instance]]) [get_property [$pin instance] ref_name]
      }
    }
  }
}
set cells_near [dict create]
set slvt_near [dict create]
foreach key [array names path_cells] {
  set name [lindex [split $key ,] 0]
  dict incr cells_near $name
  if {[string match *_SL $path_cells($key)]} {
    dict incr slvt_near $name
  }
}

# Write the table
set report $::env(STAGE_DIR)/timing_classes_$stage.txt
set file [open $report w]
puts $file "Setup slack by class, $stage, slow corner, [llength $paths] endpoints"
puts $file "Cells near: the cells of the paths within $near ps, and the SLVT share of them"
puts $file [format "%-14s %8s %9s %9s %9s %8s %6s  %s" class ends "worst ps" "below 0" "below $aim" "near" "SLVT" "worst path"]
foreach {name test} $classes {
  if {![dict exists $worst $name]} {
    continue
  }
  set zero [expr {[dict exists $below_zero $name] ? [dict get $below_zero $name] : 0}]
  set low [expr {[dict exists $below_aim $name] ? [dict get $below_aim $name] : 0}]
  set count [expr {[dict exists $cells_near $name] ? [dict get $cells_near $name] : 0}]
  set slvt [expr {[dict exists $slvt_near $name] ? [dict get $slvt_near $name] : 0}]
  set share [expr {$count ? [format "%.0f%%" [expr {100.0 * $slvt / $count}]] : "-"}]
  puts $file [format "%-14s %8d %9.1f %9d %9d %8d %6s  %s" $name [dict get $ends $name] [dict get $worst $name] $zero $low \
    $count $share [dict get $example $name]]
}
close $file
puts "timing_classes: wrote $report"
puts [exec cat $report]
