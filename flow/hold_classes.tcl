# Hold endpoints and buffers by class

# Record the registers of each clock by instance name
proc hold_register_clocks {} {
  global hold_register_clock
  set hold_register_clock [dict create]
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
      dict set hold_register_clock [get_full_name $cell] [get_full_name $clock]
    }
  }
}

# Return the class of a path or buffer chain from its two ends
# Each end is a list of instance name, master name and pin name, or empty for a port.
proc hold_class {driver load} {
  global hold_register_clock
  if {![llength $driver] || ![llength $load]} {
    return port
  }
  lassign $driver driver_name driver_master
  lassign $load load_name load_master load_pin
  if {$load_pin eq "SI"} {
    return scan
  }
  if {[string match fakeram* $load_master]} {
    return sram_in
  }
  if {[string match fakeram* $driver_master]} {
    return sram_out
  }
  if {[dict exists $hold_register_clock $driver_name] && [dict exists $hold_register_clock $load_name] &&
      [dict get $hold_register_clock $driver_name] ne [dict get $hold_register_clock $load_name]} {
    return crossing
  }
  return other
}

# Return the end of a path as instance name, master name and pin name, or empty for a port
proc hold_path_end {pin} {
  if {[catch {get_property $pin instance} cell] || $cell eq "" || [get_full_name $cell] eq ""} {
    return {}
  }
  list [get_full_name $cell] [get_property $cell ref_name] [get_property $pin name]
}

# Write counts by class to a file and the log
proc hold_write_counts {file what counts} {
  set out [open $file w]
  puts $out "class $what"
  foreach class [lsort [dict keys $counts]] {
    puts $out [format "%s %d" $class [dict get $counts $class]]
    puts [format "hold: %-8s %6d %s" $class [dict get $counts $class] $what]
  }
  close $out
}

# Count the endpoints that miss hold by more than the margin, by class, with the worst slack
proc report_hold_endpoints {file margin} {
  hold_register_clocks
  set counts [dict create]
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
    set class [hold_class [hold_path_end [get_property $path_end startpoint]] [hold_path_end [get_property $path_end endpoint]]]
    set slack [get_property $path_end slack]
    dict incr counts $class
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
    }
  }
  dict for {class slack} $worst {
    puts [format "hold: %-8s worst slack %.1f ps" $class $slack]
  }
  hold_write_counts $file endpoints $counts
}

# Count the hold buffers by the class of the worst hold path through each
proc report_hold_buffers {file} {
  hold_register_clocks
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} {
      continue
    }
    set path_end [lindex [find_timing_paths -path_delay min -through [get_pins $name/Y]] 0]
    if {$path_end eq ""} {
      dict incr counts unconstrained
      continue
    }
    dict incr counts [hold_class [hold_path_end [get_property $path_end startpoint]] [hold_path_end [get_property $path_end endpoint]]]
  }
  hold_write_counts $file buffers $counts
}
