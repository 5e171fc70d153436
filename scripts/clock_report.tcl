# Clock tree report

source [file dirname [info script]]/../flow/settings.tcl
set top $::env(TOP)
set database $::env(CHECK_INPUT)
set corner SS
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner [string toupper $::env(CLOCK_CORNER)]
}
set report_file [file rootname $database].clocks.txt
if {$corner ne "SS"} {
  set report_file [file rootname $database].clocks_[string tolower $corner].txt
}
set latency_limit 350.0
set skew_limit 80.0
set root_fanout_max 64

# Read one corner alone, the slow one unless another is asked for
foreach file [corner_libs $corner $layout_flavours] {
  read_liberty $file
}
read_db $database
set block [ord::get_db_block]
set clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/func.sdc
source $platform_dir/setRC.tcl

# Time the tree without derates, so that latency and skew are those of the tree itself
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
  puts "clock_report: extracting the routed wires of $database"
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  puts "clock_report: estimating the placed wires of $database"
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Measure each clock at its registers and macro clock pins
set faults {}
set report [open $report_file w]
puts $report "Clock latency at $corner, rising edge, without derates ([expr {$routed ? "extracted" : "estimated"}] wires)"
puts $report ""
puts $report [format "%-8s %7s %7s %9s %9s %9s %9s" clock sinks macros "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
set macro_lines {}
foreach clock {clk axi_clk} {
  set root [[$block findBTerm $clock] getNet]
  set root_loads [llength [$root getITerms]]
  if {$root_loads > $root_fanout_max} {
    lappend faults "$clock: the port drives $root_loads pins directly, so no tree is built"
  }
  set pins [all_registers -clock $clock -clock_pins]
  if {![llength $pins]} {
    lappend faults "$clock: no register clock pins"
    continue
  }
  set arrivals {}
  set named {}
  set macros 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      lappend faults "$clock: no arrival at [get_full_name $pin]"
      continue
    }
    lappend arrivals $arrival
    lappend named [list [get_full_name $pin] $arrival]
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      incr macros
      lappend macro_lines [list $clock [get_full_name $pin] $arrival]
    }
  }
  set arrivals [lsort -real $arrivals]
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew [expr {$high - $low}]
  puts $report [format "%-8s %7d %7d %9.1f %9.1f %9.1f %9.1f" $clock [llength $arrivals] $macros $low $mean $high $skew]
  puts [format "clock_report: %s at %s insertion delay %.1f ps (limit %.0f), mean %.1f ps, skew %.1f ps (limit %.0f), %d sinks" \
    $clock $corner $high $latency_limit $mean $skew $skew_limit [llength $arrivals]]
  if {$high > $latency_limit} {
    lappend faults [format "%s: insertion delay %.1f ps is over %.0f ps" $clock $high $latency_limit]
  }
  if {$skew > $skew_limit} {
    lappend faults [format "%s: skew %.1f ps is over %.0f ps" $clock $skew $skew_limit]
  }
  dict set means $clock $mean
  set named [lsort -real -index 1 $named]
  foreach {tag entries} [list earliest [lrange $named 0 2] latest [lrange $named end-2 end]] {
    foreach entry $entries {
      puts [format "clock_report: %s %s sink %s at %.1f ps" $clock $tag {*}$entry]
    }
  }
}

# List the macro clock pins against their clock's mean
if {[llength $macro_lines]} {
  puts $report ""
  puts $report [format "%-40s %10s %14s" "macro clock pin" "arrival" "from the mean"]
  foreach line $macro_lines {
    lassign $line clock name arrival
    puts $report [format "%-40s %10.1f %14.1f" $name $arrival [expr {$arrival - [dict get $means $clock]}]]
  }
}
# Return the clock pin of the register or macro that holds a pin
proc clock_pin_of {pin} {
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other direction] eq "input" && [get_name $other] in {CLK clk}} {
      return $other
    }
  }
  return {}
}

# Compare the two clocks at the cells that launch and capture the crossing paths
# Capture cells include clock gates, whose clock pin is upstream of their registers.
puts $report ""
puts $report [format "%-18s %7s %12s %12s %12s" "crossing" paths "min (ps)" "mean (ps)" "max (ps)"]
foreach {launch_clock capture_clock} {clk axi_clk axi_clk clk} {
  set skews {}
  foreach path [find_timing_paths -from [get_clocks $launch_clock] -to [get_clocks $capture_clock] \
      -path_delay max -group_path_count 2000 -endpoint_path_count 1] {
    set launch [clock_pin_of [get_property $path startpoint]]
    set capture [clock_pin_of [get_property $path endpoint]]
    if {$launch eq "" || $capture eq ""} {
      lappend faults "$launch_clock to $capture_clock: no clock pin on the path to [get_full_name [get_property $path endpoint]]"
      continue
    }
    lappend skews [expr {[get_property $capture arrival_max_rise] - [get_property $launch arrival_max_rise]}]
  }
  if {![llength $skews]} {
    lappend faults "$launch_clock to $capture_clock: no crossing paths found"
    continue
  }
  set skews [lsort -real $skews]
  set mean [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]
  puts $report [format "%-18s %7d %12.1f %12.1f %12.1f" "$launch_clock to $capture_clock" [llength $skews] \
    [lindex $skews 0] $mean [lindex $skews end]]
  puts [format "clock_report: %s to %s, %d crossing paths, capture minus launch latency %.1f to %.1f ps, mean %.1f" \
    $launch_clock $capture_clock [llength $skews] [lindex $skews 0] [lindex $skews end] $mean]
}
# Time the stall register's paths at the same corner with the derates and uncertainty of the constraints
read_sdc [file dirname [info script]]/../constraints/func.sdc
set stall [find_timing_paths -from [get_cells $stall_register] -path_delay max -group_path_count 1]
if {![llength $stall]} {
  lappend faults "no timed path from $stall_register"
} else {
  set stall_slack [sta::time_sta_ui [[lindex $stall 0] slack]]
  puts $report ""
  puts $report [format "Worst setup slack from %s at %s: %.1f ps" $stall_register $corner $stall_slack]
  puts [format "clock_report: worst setup slack from %s at %s %.1f ps" $stall_register $corner $stall_slack]
  if {$stall_slack < 0} {
    lappend faults [format "stall path misses setup by %.1f ps" [expr {-$stall_slack}]]
  }
}
# Count the buffers and inverters between scan_en and each scan flop's SE pin
# The spare flops have SE tied low, and are left out. The walk goes back from each SE pin through single-input cells, so that logic that also
# reads scan_en through an inverter is not counted.
set depth 0
set enable_net [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  set levels 0
  while {$net ne $enable_net} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    set inputs {}
    if {$driver ne ""} {
      foreach term [$driver getITerms] {
        if {[$term isInputSignal]} {
          lappend inputs $term
        }
      }
    }
    if {[llength $inputs] != 1} {
      lappend faults "SE of [$inst getName] is not driven from scan_en through buffers and inverters"
      break
    }
    incr levels
    set net [[lindex $inputs 0] getNet]
  }
  set depth [expr {max($depth, $levels)}]
}

# Time scan_en in shift mode as a switching input, with the tester budget of the constraints
read_sdc [file dirname [info script]]/../constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
set enable [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 1]
puts $report ""
puts $report "scan_en: $depth buffers and inverters to the deepest SE pin"
puts "clock_report: scan_en reaches the deepest SE pin through $depth buffers and inverters"
if {![llength $enable]} {
  lappend faults "no timed path from scan_en in shift mode"
} else {
  set enable_arrival [sta::time_sta_ui [[lindex $enable 0] data_arrival_time]]
  set enable_slack [sta::time_sta_ui [[lindex $enable 0] slack]]
  puts $report [format "scan_en latest arrival in shift mode at SS: %.1f ps, setup slack %.1f ps" $enable_arrival $enable_slack]
  puts [format "clock_report: scan_en arrives at %.1f ps in shift mode, setup slack %.1f ps" $enable_arrival $enable_slack]
  if {$enable_slack < 0} {
    lappend faults [format "scan_en misses setup in shift mode by %.1f ps" [expr {-$enable_slack}]]
  }
}
close $report
puts "clock_report: wrote $report_file"

if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "clock_report: FAIL $fault"
  }
  error "clock_report: [llength $faults] checks failed"
}
puts "clock_report: both clocks within limits"
