# Clock tree by level

source [file dirname [info script]]/../flow/settings.tcl
set database $::env(CHECK_INPUT)
if {![file isfile $database]} {
  error "clock_levels: no database at $database"
}
set corner SS
if {[info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) ne ""} {
  set corner [string toupper $::env(CLOCK_CORNER)]
}
set stage [file tail [file dirname $database]]
set report_file $::env(BUILD)/clock-levels/${stage}_[string tolower $corner].txt
if {[info exists ::env(CLOCK_LEVELS_REPORT)] && $::env(CLOCK_LEVELS_REPORT) ne ""} {
  set report_file $::env(CLOCK_LEVELS_REPORT)
}
set clocks {clk axi_clk}
if {[info exists ::env(CLOCK_LEVELS_CLOCKS)] && $::env(CLOCK_LEVELS_CLOCKS) ne ""} {
  set clocks $::env(CLOCK_LEVELS_CLOCKS)
}
set root_fanout_max 64

# Read one corner alone and the database
foreach file [corner_libs $corner $layout_flavours] {
  read_liberty $file
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/func.sdc
source $platform_dir/setRC.tcl
unset_timing_derate

# Extract a routed database, estimate a placed one
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts "clock_levels: extracting the routed wires of $database"
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set wire_source "routed wires"
} else {
  puts "clock_levels: estimating the placed wires of $database"
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wire_source "spanning tree over the placed pins"
}
set timing [expr {$routed ? "extracted" : "estimated"}]

# Return the role of a master in a clock tree: buffer, inverter, gate or nothing
proc tree_role {master} {
  set name [$master getName]
  if {[string match ICG* $name]} {
    return gate
  }
  if {[$master isSequential] || [$master isBlock]} {
    return ""
  }
  if {[regexp {^(BUF|HB)} $name]} {
    return buffer
  }
  if {[string match INV* $name]} {
    return inverter
  }
  return ""
}

# Return the points of a net's pins in microns
proc net_points {net} {
  global dbu
  set points {}
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    if {$found} {
      lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return $points
}

# Return a net's wire length in microns, routed or as a rectilinear spanning tree of its pins
proc net_length {net} {
  global dbu routed
  if {$routed} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return 0.0
    }
    return [expr {double([$wire getLength]) / $dbu}]
  }
  set points [net_points $net]
  set count [llength $points]
  if {$count < 2} {
    return 0.0
  }
  set inside [lrepeat $count 0]
  set best [lrepeat $count 1e30]
  lset best 0 0.0
  set length 0.0
  for {set step 0} {$step < $count} {incr step} {
    set next -1
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $inside $index] && ($next < 0 || [lindex $best $index] < [lindex $best $next])} {
        set next $index
      }
    }
    lset inside $next 1
    set length [expr {$length + [lindex $best $next]}]
    lassign [lindex $points $next] next_x next_y
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $inside $index]} {
        continue
      }
      lassign [lindex $points $index] x y
      set distance [expr {abs($x - $next_x) + abs($y - $next_y)}]
      if {$distance < [lindex $best $index]} {
        lset best $index $distance
      }
    }
  }
  return $length
}

# Return the STA pin of an instance terminal
proc sta_pin {term} {
  sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Return the rising arrival at a pin, or the falling one behind an odd number of inverters
proc pin_arrival {pin inverted} {
  get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]
}

# Return the mean of a list
proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Return the largest of a list
proc largest {values} {
  if {![llength $values]} {
    return 0.0
  }
  tcl::mathfunc::max {*}$values
}

# Walk one clock's tree from its port, level by level
proc walk_tree {clock} {
  global block dbu root_fanout_max tree_cells
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} {
    error "clock_levels: no port $clock"
  }
  set port_net [$port getNet]
  set port_loads [llength [$port_net getITerms]]
  set box [$port getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

  # Level 0 is the port net, with the port as its driver
  set levels {}
  set frontier [list [list $port_net 0.0 0 ""]]
  set depth 0
  set total_wire 0.0
  set total_area 0.0
  set gate_area 0.0
  set tree_count 0
  set sink_arrivals {}
  set latest -1e30
  set latest_sink {}
  set cell_info [dict create]
  while {[llength $frontier]} {
    set masters [dict create]
    set fanouts {}
    set lengths {}
    set slews {}
    set arrivals {}
    set cell_delays {}
    set wire_delays {}
    set spans {}
    set registers 0
    set macros 0
    set others 0
    set next {}
    foreach item $frontier {
      lassign $item net input_arrival inverted driver
      set loads {}
      foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
          lappend loads $term
        }
      }
      lappend fanouts [llength $loads]
      set length [net_length $net]
      lappend lengths $length
      set total_wire [expr {$total_wire + $length}]

      # Measure the driving cell, or the port at level 0
      if {$driver eq ""} {
        set output_arrival 0.0
        lappend arrivals 0.0
        lappend spans 0.0
      } else {
        set master [$driver getMaster]
        dict incr masters [regsub {_ASAP7_75t_\w+$} [$master getName] ""]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[tree_role $master] eq "gate"} {
          set gate_area [expr {$gate_area + $area}]
        } else {
          set total_area [expr {$total_area + $area}]
        }
        incr tree_count
        set input [sta_pin [lindex $item 4]]
        lappend slews [get_property $input slew_max]
        lappend arrivals $input_arrival
        set output_term [$driver getFirstOutput]
        set output_inverted [expr {$inverted ^ ([tree_role $master] eq "inverter")}]
        set output_arrival [pin_arrival [sta_pin $output_term] $output_inverted]
        lappend cell_delays [expr {$output_arrival - $input_arrival}]
        lassign [$driver getLocation] x y
        set x [expr {double($x) / $dbu}]
        set y [expr {double($y) / $dbu}]
        lappend spans [expr {abs($x - $port_x) + abs($y - $port_y)}]
        lappend tree_cells [list $clock $depth [$driver getName] [$master getName] $x $y [lindex $item 5]]
        dict set cell_info $driver [list $depth [$master getName] $input_arrival $x $y [lindex $item 5]]
        set inverted $output_inverted
      }

      # Sort the loads into cells of the next level and sinks
      set slowest 0.0
      foreach term $loads {
        set inst [$term getInst]
        set master [$inst getMaster]
        set role [tree_role $master]
        set pin [sta_pin $term]
        set load_arrival [pin_arrival $pin $inverted]
        if {[string is double -strict $load_arrival]} {
          set slowest [expr {max($slowest, $load_arrival - $output_arrival)}]
        }
        if {$role ne ""} {
          set output [$inst getFirstOutput]
          if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
          }
          lappend next [list [$output getNet] $load_arrival $inverted $inst $term $driver]
        } elseif {[$master isBlock] || [$master isSequential]} {
          if {[$master isBlock]} {
            incr macros
          } else {
            incr registers
          }
          if {[string is double -strict $load_arrival]} {
            lappend sink_arrivals $load_arrival
            if {$load_arrival > $latest} {
              set latest $load_arrival
              set latest_sink [list [$inst getName] $driver]
            }
          }
        } else {
          incr others
        }
      }
      lappend wire_delays $slowest
    }
    lappend levels [dict create depth $depth masters $masters fanouts $fanouts lengths $lengths slews $slews \
      arrivals $arrivals cell_delays $cell_delays wire_delays $wire_delays spans $spans \
      registers $registers macros $macros others $others nets [llength $frontier]]
    set frontier $next
    incr depth
  }

  # Fail on a clock whose port feeds its sinks with no tree between
  if {$port_loads > $root_fanout_max} {
    error "clock_levels: $clock port drives $port_loads pins directly, so it has no tree"
  }
  if {$tree_count == 0} {
    error "clock_levels: $clock has no buffer, inverter or clock gate behind its port"
  }

  # Trace the latest sink back to the port
  lassign $latest_sink sink_name cell
  set path {}
  while {$cell ne ""} {
    lassign [dict get $cell_info $cell] depth master arrival x y parent
    set path [linsert $path 0 [list $depth [regsub {_ASAP7_75t_\w+$} $master ""] $arrival $x $y]]
    set cell $parent
  }
  set path [linsert $path 0 [list 0 port 0.0 $port_x $port_y]]
  lappend path [list [expr {[llength $path]}] $sink_name $latest {} {}]
  return [list $levels $total_area $gate_area $total_wire $tree_count [list $port_x $port_y] $sink_arrivals $path]
}

# Write one clock's table
proc write_levels {channel clock result} {
  global timing wire_source
  lassign $result levels total_area gate_area total_wire tree_count port_point sink_arrivals path
  puts $channel "$clock at [lindex $port_point 0], [lindex $port_point 1] um; $timing timing, wire lengths from $wire_source"
  puts $channel ""
  puts $channel [format "%-5s %-44s %5s %5s %5s %9s %7s %13s %21s %6s %6s %6s %12s %6s" \
    level cells nets "fo" "fo" "wire" "wire" "slew (ps)" "arrival (ps)" "cell" "wire" "stage" "from port" "sinks"]
  puts $channel [format "%-5s %-44s %5s %5s %5s %9s %7s %13s %21s %6s %6s %6s %12s %6s" \
    "" "" "" mean max "sum um" "max um" "mean/max" "min/mean/max" "ps" "ps" "ps" "mean/max um" ""]
  foreach level $levels {
    set masters [dict get $level masters]
    set names {}
    foreach name [lsort [dict keys $masters]] {
      lappend names "[dict get $masters $name] $name"
    }
    if {![llength $names]} {
      set names port
    }
    set arrivals [dict get $level arrivals]
    set cell_delay [mean [dict get $level cell_delays]]
    set wire_delay [mean [dict get $level wire_delays]]
    set slews [dict get $level slews]
    set sinks [expr {[dict get $level registers] + [dict get $level macros]}]
    set sink_text $sinks
    if {[dict get $level macros]} {
      set sink_text "$sinks ([dict get $level macros] m)"
    }
    puts $channel [format "%-5d %-44s %5d %5.1f %5d %9.0f %7.0f %6.1f/%-6.1f %6.1f/%6.1f/%6.1f %6.1f %6.1f %6.1f %5.0f/%-6.0f %s" \
      [dict get $level depth] [join $names ", "] [dict get $level nets] \
      [mean [dict get $level fanouts]] [largest [dict get $level fanouts]] \
      [tcl::mathop::+ 0.0 {*}[dict get $level lengths]] [largest [dict get $level lengths]] \
      [mean $slews] [largest $slews] \
      [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [largest $arrivals] \
      $cell_delay $wire_delay [expr {$cell_delay + $wire_delay}] \
      [mean [dict get $level spans]] [largest [dict get $level spans]] $sink_text]
  }
  puts $channel ""
  set low [tcl::mathfunc::min {*}$sink_arrivals]
  set high [largest $sink_arrivals]
  puts $channel [format "%s: %d sinks, arrival %.1f/%.1f/%.1f ps (min/mean/max), skew %.1f ps" \
    $clock [llength $sink_arrivals] $low [mean $sink_arrivals] $high [expr {$high - $low}]]
  puts $channel ""
  puts $channel "Latest sink and the cells before it"
  puts $channel [format "%-5s %-44s %12s %10s %12s" level cell "arrival ps" "stage ps" "distance um"]
  set last_arrival 0.0
  lassign [lindex $path 0] depth name last_arrival last_x last_y
  foreach step $path {
    lassign $step depth name arrival x y
    if {$x eq ""} {
      lassign {} distance
      puts $channel [format "%-5s %-44s %12.1f %10.1f" sink $name $arrival [expr {$arrival - $last_arrival}]]
      continue
    }
    set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
    puts $channel [format "%-5d %-44s %12.1f %10.1f %12.0f" $depth $name $arrival [expr {$arrival - $last_arrival}] $distance]
    set last_arrival $arrival
    set last_x $x
    set last_y $y
  }
  puts $channel ""
  puts $channel [format "%s: %d tree cells, buffer and inverter area %.1f um2, clock gate area %.1f um2, clock wire %.0f um" \
    $clock $tree_count $total_area $gate_area $total_wire]
  puts $channel ""
}

# Walk and report each clock
set tree_cells {}
set port_points {}
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Clock tree by level at $corner, rising edge at the port, without derates: $database"
puts $report ""
foreach clock $clocks {
  puts "clock_levels: walking $clock"
  set result [walk_tree $clock]
  write_levels $report $clock $result
  write_levels stdout $clock $result
  lassign $result levels total_area gate_area total_wire tree_count port_point
  lappend port_points $clock $port_point
  puts [format "clock_levels: %s has %d levels, %d tree cells, %.1f um2 of buffers, %.0f um of clock wire" \
    $clock [llength $levels] $tree_count $total_area $total_wire]
}
close $report
puts "clock_levels: wrote $report_file"

# List the tree cells with their level and driver for the picture
if {[info exists ::env(CLOCK_LEVELS_CELLS)] && $::env(CLOCK_LEVELS_CELLS) ne ""} {
  set cells [open $::env(CLOCK_LEVELS_CELLS) w]
  puts $cells "clock level cell master x y driver"
  foreach {clock point} $port_points {
    puts $cells [format "%s 0 %s port %.3f %.3f -" $clock $clock {*}$point]
  }
  foreach cell $tree_cells {
    lassign $cell clock depth name master x y driver
    set driver_name port
    if {$driver ne ""} {
      set driver_name [$driver getName]
    }
    puts $cells [format "%s %d %s %s %.3f %.3f %s" $clock $depth $name $master $x $y $driver_name]
  }
  close $cells
  puts "clock_levels: wrote $::env(CLOCK_LEVELS_CELLS)"
}
