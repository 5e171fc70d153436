# Timing of a metal-only change

set clock_tree_built 1
source [file dirname [info script]]/../flow/setup.tcl
set mode $::env(LAYOUT_MODE)
set tag $::env(REPORT_TAG)
set block [ord::get_db_block]

# Margins of the specification at sign-off
set setup_target 15.0
set hold_target 3.0

# Time the extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
reread_constraints
set report [open $stage_dir/timing_${mode}_$tag.txt w]
proc say {line} {
  puts "$::tag $line"
  puts $::report "$::tag $line"
}

# Report the design's worst slacks
foreach corner [dict keys $corner_kit] {
  say [format "%s %-4s design: setup %7.1f ps, hold %6.1f ps" $mode [dict get $corner_kit $corner] \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

# Report every path through each changed net, its worst for each end
# On the base layout the nets that the change created are missing, and the others give the
# slacks from before the change.
set misses 0
set file [open $::env(CHANGED_NETS)]
set changed [split [string trim [read $file]] \n]
close $file
foreach entry $changed {
  set net [lindex [regexp -all -inline {\S+} $entry] 0]
  set driver [lindex [regexp -all -inline {\S+} $entry] 3]
  if {[$block findNet $net] eq "NULL"} {
    say "$mode net $net: not in this layout"
    continue
  }
  if {$driver eq "loads"} {
    say "$mode net $net: no driver"
    continue
  }
  if {[string first / $driver] < 0} {
    set through [get_ports $driver]
  } else {
    set through [get_pins $driver]
  }
  set timed 0
  foreach corner [dict keys $corner_kit] {
    foreach {delay check target} [list max setup $setup_target min hold $hold_target] {
      set paths [find_timing_paths -through $through -path_delay $delay -corner $corner \
        -group_path_count 1000 -endpoint_path_count 1]
      foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        set flag [expr {$slack < $target ? "MISS" : "met"}]
        if {$slack < $target} {
          incr misses
        }
        say [format "%s %-4s %-5s %7.1f ps %-4s net %s, %s to %s" $mode [dict get $corner_kit $corner] $check \
          $slack $flag $net [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
        incr timed
      }
    }
  }
  if {!$timed} {
    say "$mode net $net: no timed path through $driver"
  }
}
say "$mode: $misses paths through the changed nets below +$setup_target ps setup or +$hold_target ps hold"

# Count the slew, capacitance and fanout violations, of which the base layout has none
set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
say [format "%s: limits: %d slew, %d capacitance, %d fanout violations" $mode {*}$limits]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits_${mode}_$tag.txt
close $report
if {$misses || [tcl::mathop::+ {*}$limits]} {
  error "metal eco timing: $misses paths through the changed nets miss in $mode mode, and [tcl::mathop::+ {*}$limits]\
    limit violations, see $stage_dir/timing_${mode}_$tag.txt"
}
