# Engineering change on the routed layout

set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/hold_classes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set extraction_rules $platform_dir/rcx_patterns.rules
set decap_script [file dirname [info script]]/decap.tcl

# Margins on extracted wires
# On the 200 worst hold ends of run r26 the flow read up to 4.22 ps more than the sign-off at FF
# (99th percentile 3.43 ps, mean 1.25 ps; r17: 2.96 ps), from the two extractions' clock wires.
# The floor is the 3 ps that sign-off must keep, plus that offset, plus 1 ps for the cells and
# wires that repair itself adds; repair aims 1 ps above it. The setup margin is the
# specification's +15 ps at sign-off, which reads higher than the flow.
set hold_margin_eco 9.2
set hold_floor_eco 8.2
set setup_margin_eco 15.0
set rounds_max 3

# Hold floor of the SRAM inputs
# The SRAM inputs that the flow read under 25 ps at FF in run r18 read up to 10.25 ps lower at
# sign-off, mostly from the extraction of the macros' clock feeds, so their floor is 14.3 ps and
# their aim 15.3 ps (run r26 needs 11.0 ps). The extra 6.1 ps over the registers' floor is a hold
# uncertainty on the macros' clock pins in this session only. The pin's figure replaces the
# clock's own 8 ps, so it is given as the sum.
set sram_hold_extra 6.1
set clock_hold_uncertainty 8.0

# Slews are repaired to 10% under their limits, since the sign-off read a scan input 5% slower
# than the flow (330.7 against 314.4 ps), behind an input buffer that hold repair had made a
# delay cell.
set slew_margin_eco 10

# Removing a buffer took up to 5 ps more from an end than its delay by the timer, since the nets
# it joins are estimated until routed, so spare buffers go only while 3 ps more stays in hand.
set recover_allowance 3.0

# Sizing down starts from cells with 150 ps of setup slack and keeps 60 ps at their outputs.
# From 80 ps with 25 kept, 7,745 cells were resized, and once their nets were routed again
# setup read -63.4 ps where the timer had foretold at least +25 ps.
set downsize_slack 150.0
set downsize_margin 60.0
set downsize_slew 80.0
# SLVT cells go to RVT or LVT only while their outputs keep 25 ps of setup slack, the setup margin
# plus 10 ps, which leaves the worst paths of run r18 (+19.1 ps in the flow) as they were. Of the
# 20,129 SLVT cells of r18 that the step may change, 227 had less than 40 ps.
set threshold_margin 25.0
set clock_repeater BUFx12f_ASAP7_75t_SL
set clock_upsizes {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# Return the macros' timed inputs
proc sram_inputs {} {
  global macro_masters
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# Read the constraints again and raise the hold floor of the SRAM inputs
# The first time, every macro's inputs must lose exactly the extra floor, or the timer has not
# taken the pin uncertainty in place of the clock's own.
proc eco_constraints {} {
  global macro_masters sram_hold_extra clock_hold_uncertainty sram_floor_checked
  reread_constraints
  set macros [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set inst
  }]
  set clock_pins [lmap inst $macros {get_pins [$inst getName]/clk}]
  if {[info exists sram_floor_checked]} {
    set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $sram_hold_extra}] $clock_pins
    return
  }

  # Take one timed input of each macro
  set probes {}
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        set slack [get_property [get_pins $pin] slack_min]
        if {[string is double -strict $slack] && $slack < 1e6} {
          lappend probes $pin $slack
          break
        }
      }
    }
  }
  if {![llength $macros] || [llength $probes] != 2 * [llength $macros]} {
    error "eco: [llength $macros] macros, [expr {[llength $probes] / 2}] of them with a timed input"
  }

  # Raise the floor and check it
  set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $sram_hold_extra}] $clock_pins
  foreach {pin before} $probes {
    set lost [expr {$before - [get_property [get_pins $pin] slack_min]}]
    if {abs($lost - $sram_hold_extra) > 0.01} {
      error [format "eco: %s lost %.3f ps of hold slack to the SRAM floor, not %.1f ps" $pin $lost $sram_hold_extra]
    }
  }
  set sram_floor_checked 1
  puts [format "eco: SRAM inputs held to %.1f ps more, checked on %d macros" $sram_hold_extra [llength $macros]]
}

# Report the worst slacks and the limit violations at each corner
proc eco_timing {tag} {
  global corner_kit report hold_floor_eco setup_margin_eco sram_hold_extra
  set counts [dict create]
  foreach corner [dict keys $corner_kit] {
    set setup_ends [llength [find_timing_paths -path_delay max -corner $corner -slack_max $setup_margin_eco \
      -group_path_count 1000000 -endpoint_path_count 1]]
    set hold_ends [llength [find_timing_paths -path_delay min -corner $corner -slack_max $hold_floor_eco \
      -group_path_count 1000000 -endpoint_path_count 1]]
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    set line [format "eco: %-7s %-5s setup %7.1f ps (%d ends below %.0f), hold %6.1f ps (%d ends below %.0f)" \
      $tag $corner $setup $setup_ends $setup_margin_eco $hold $hold_ends $hold_floor_eco]
    puts $line
    puts $report $line
    dict set counts $corner [list $setup $setup_ends $hold $hold_ends]
  }
  set sram_inputs [sram_inputs]
  foreach corner [dict keys $corner_kit] {
    set paths [find_timing_paths -path_delay min -corner $corner -to $sram_inputs -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $hold_floor_eco]
    set worst [get_property [lindex [find_timing_paths -path_delay min -corner $corner -to $sram_inputs] 0] slack]
    set line [format "eco: %-7s %-5s SRAM inputs hold %6.1f ps before the extra floor (%d ends below %.1f)" \
      $tag $corner [expr {$worst + $sram_hold_extra}] [llength $paths] [expr {$hold_floor_eco + $sram_hold_extra}]]
    puts $line
    puts $report $line
  }
  set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  set line [format "eco: %-7s limits: %d slew, %d capacitance, %d fanout violations" $tag {*}$limits]
  puts $line
  puts $report $line
  dict set counts limits $limits
  return $counts
}

# Return true when any setup, hold or limit check fails
proc eco_violates {counts} {
  global corner_kit
  foreach corner [dict keys $corner_kit] {
    lassign [dict get $counts $corner] setup setup_ends hold hold_ends
    if {$setup_ends || $hold_ends} {
      return 1
    }
  }
  expr {[tcl::mathop::+ {*}[dict get $counts limits]] > 0}
}

# Record each cell's master and place, and each net's pins, leaving out decap and fill cells
proc eco_snapshot {} {
  set cells [dict create]
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  list $cells $nets
}

# Route again the nets whose pins changed or whose cells moved or changed master
proc eco_route {before} {
  global stage_dir report
  lassign $before cells_before nets_before
  lassign [eco_snapshot] cells_after nets_after
  set added {}
  set resized {}
  set moved {}
  set flavoured 0
  dict for {name cell} $cells_after {
    set before_cell [expr {[dict exists $cells_before $name] ? [dict get $cells_before $name] : ""}]
    if {$before_cell eq ""} {
      lappend added $name
    } elseif {[lindex $before_cell 0] ne [lindex $cell 0] && [lrange $before_cell 1 end] eq [lrange $cell 1 end] &&
              [regsub {_(R|L|SL)$} [lindex $before_cell 0] {}] eq [regsub {_(R|L|SL)$} [lindex $cell 0] {}]} {
      incr flavoured
    } elseif {[lindex $before_cell 0] ne [lindex $cell 0]} {
      lappend resized $name
    } elseif {$before_cell ne $cell} {
      lappend moved $name
    }
  }
  set removed [llength [lmap name [dict keys $cells_before] {
    if {[dict exists $cells_after $name]} continue
    set name
  }]]
  set touched [dict create]
  foreach name [concat $added $resized $moved] {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  set rerouted 0
  foreach name [dict keys $touched] {
    set net [[ord::get_db_block] findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  set line [format "eco: %d cells added, %d resized, %d of another threshold only, %d moved, %d removed, %d nets routed again" \
    [llength $added] [llength $resized] $flavoured [llength $moved] $removed $rerouted]
  puts $line
  puts $report $line
  global_route -end_incremental
  detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
  list [llength $added] [llength $resized] [llength $moved] $removed $rerouted
}

# Keep every cell where it stands except those that a round added or changed in size or function
proc eco_place {before} {
  lassign $before cells_before
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
        [regsub {_(R|L|SL)$} [lindex [dict get $cells_before $name] 0] {}] eq
        [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Return the chains of hold buffers, each from the one next to its driver
proc hold_chains {} {
  set chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
      continue
    }
    set chain [list $inst]
    while {1} {
      set net [[[lindex $chain end] findITerm Y] getNet]
      set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
      }]
      if {[llength $loads] != 1 || [llength [$net getBTerms]] ||
          ![string match hold* [[[lindex $loads 0] getInst] getName]]} {
        break
      }
      lappend chain [[lindex $loads 0] getInst]
    }
    lappend chains $chain
  }
  return $chains
}

# Pick the hold buffers that extracted timing shows to be spare
# A chain gives up buffers from its load end while the hold slack through it, less their delay
# at each corner, stays above the margin, and the driver ahead of it keeps its setup margin.
proc spare_hold_buffers {} {
  global corner_kit hold_margin_eco setup_margin_eco recover_allowance
  set spare {}
  foreach chain [hold_chains] {
    set first [get_pins [[lindex $chain 0] getName]/A]
    set last [get_pins [[lindex $chain end] getName]/Y]
    if {[get_property $first slack_max] < $setup_margin_eco} {
      continue
    }
    set keep 0
    foreach corner [dict keys $corner_kit] {
      set path [lindex [find_timing_paths -path_delay min -through $last -corner $corner] 0]
      if {$path eq ""} {
        set keep [llength $chain]
        break
      }
      set start_arrival ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_full_name $pin] eq [get_full_name $first]} {
          set start_arrival [get_property $point arrival]
        }
        if {[get_full_name $pin] eq [get_full_name $last]} {
          set end_arrival [get_property $point arrival]
        }
      }
      if {$start_arrival eq ""} {
        set keep [llength $chain]
        break
      }
      set each [expr {($end_arrival - $start_arrival) / [llength $chain]}]
      set room [expr {[get_property $path slack] - $hold_margin_eco - $recover_allowance}]
      set removable [expr {$each > 0 ? int(floor($room / $each)) : 0}]
      set keep [expr {max($keep, [llength $chain] - max(0, $removable))}]
    }
    if {$keep < [llength $chain]} {
      lappend spare {*}[lrange $chain $keep end]
    }
  }
  return $spare
}

# Count the hold buffers by class
proc eco_hold_classes {tag} {
  global stage_dir report
  report_hold_buffers $stage_dir/hold_buffers_$tag.txt
  set file [open $stage_dir/hold_buffers_$tag.txt]
  puts $report "eco: hold buffers $tag: [join [lrange [split [string trim [read $file]] \n] 1 end] {, }]"
  close $file
}

# Size up the driver of each clock net that breaks the slew limit at a load, or put a repeater
# halfway along it where the driver is already the largest
# repair_design leaves clock nets alone. Up to run r20 the SRAM clock buffers were fed from tree
# nets up to 250 um away, whose far end reached 185 ps on extracted wires; each now has a feed
# buffer of its own that drives that wire. A repeater on a tree net delays every register behind
# it, by 56 ps in a trial of run r18, where a larger driver makes them earlier by a few ps.
proc repair_clock_slews {} {
  global stage_dir
  report_check_types -max_slew -violators > $stage_dir/slews.txt
  set file [open $stage_dir/slews.txt]
  set loads {}
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend loads $name
    }
  }
  close $file
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set repeaters 0
  set sized {}
  foreach name [lsort -unique $loads] {
    set load [[ord::get_db_block] findITerm $name]
    if {$load eq "NULL" || ![$load isInputSignal] || [[$load getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set driver [[$load getNet] getFirstOutput]
    set driver_master [[[$driver getInst] getMaster] getName]
    if {[[$driver getInst] getName] in $sized} {
      continue
    }
    if {[dict exists $::clock_upsizes $driver_master]} {
      lappend sized [[$driver getInst] getName]
      replace_cell [get_cells [[$driver getInst] getName]] [get_lib_cells [dict get $::clock_upsizes $driver_master]]
      puts "eco: [[$driver getInst] getName] sized up to [dict get $::clock_upsizes $driver_master] for $name"
      incr repeaters
      continue
    }
    lassign [$load getAvgXY] found load_x load_y
    lassign [$driver getAvgXY] found driver_x driver_y
    set location [list [expr {($load_x + $driver_x) / 2.0 / $dbu}] [expr {($load_y + $driver_y) / 2.0 / $dbu}]]
    set repeater [insert_buffer -buffer_cell $::clock_repeater -load_pins [get_pins $name] -location $location \
      -buffer_name clock_repeater -net_name clock_repeater]
    [[[[ord::get_db_block] findInst [get_full_name $repeater]] findITerm Y] getNet] setSigType CLOCK
    puts [format "eco: repeater at %.1f %.1f um before %s" {*}$location $name]
    incr repeaters
  }
  return $repeaters
}

# Return the worst setup slack at a cell's outputs
proc output_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

# Return the largest slew at a cell's outputs
proc output_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  return $worst
}

# Give cells with setup slack to spare the next smaller drive of their function and threshold
# A smaller cell fits where the larger one stood, so none moves. Cells whose outputs then fall
# under the margin or pass the slew bound go back, until none does. Clock, hold and sequential cells keep their size.
proc size_down {} {
  global dont_use_layout downsize_slack downsize_margin downsize_slew
  set pattern {^([A-Za-z0-9]+?)x([0-9]+)f?_ASAP7_75t_(R|L|SL)$}
  set sizes [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp $pattern $name -> base size vt]} {
        continue
      }
      set barred 0
      foreach dont_use $dont_use_layout {
        if {[string match $dont_use $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        dict lappend sizes $base/$vt [list $size $master]
      }
    }
  }
  set changes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch] ||
        [string match hold* [$inst getName]] || ![regexp $pattern [$master getName] -> base size vt] ||
        ![dict exists $sizes $base/$vt]} {
      continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked || [output_slack $inst] < $downsize_slack} {
      continue
    }
    set smaller ""
    set smaller_size 0
    foreach candidate [dict get $sizes $base/$vt] {
      lassign $candidate candidate_size candidate_master
      if {$candidate_size < $size && $candidate_size > $smaller_size &&
          [$candidate_master getWidth] <= [$master getWidth]} {
        set smaller $candidate_master
        set smaller_size $candidate_size
      }
    }
    if {$smaller ne ""} {
      lappend changes [list $inst [$master getName] [$smaller getName]]
    }
  }
  foreach change $changes {
    lassign $change inst larger smaller
    replace_cell [get_cells [$inst getName]] [get_lib_cells $smaller]
  }
  set reverted_total 0
  while {1} {
    set kept {}
    set reverted 0
    foreach change $changes {
      lassign $change inst larger smaller
      if {[output_slack $inst] < $downsize_margin || [output_slew $inst] > $downsize_slew} {
        replace_cell [get_cells [$inst getName]] [get_lib_cells $larger]
        incr reverted
      } else {
        lappend kept $change
      }
    }
    set changes $kept
    incr reverted_total $reverted
    if {!$reverted} {
      break
    }
  }
  return [list [llength $changes] $reverted_total]
}

# Give SLVT cells with setup slack to spare the RVT master of their function and size, or the LVT
# one where RVT leaves too little
# The masters of one function and size differ only in their implant layers, so no cell moves, no
# wire is routed again and the slack read after the change is the layout's own. Cells whose outputs
# fall under the margin step back to LVT and then to SLVT, one on each such path at a time, the one
# with the slowest arc, until none does; a cell past the slew bound steps back at once. Stepping
# back every cell under the margin at once kept 9,575 of them SLVT in a trial on run r18, against
# 5,174 this way, and one cell after another made the stage take twice as long.
proc raise_thresholds {} {
  global dont_use_layout threshold_margin downsize_slew
  set histogram [dict create]
  set steps [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch] ||
        [string match hold* [$inst getName]] || ![regexp {^(.+)_ASAP7_75t_SL$} [$master getName] -> function]} {
      continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} {
      continue
    }
    set slack [output_slack $inst]
    foreach bound {25 40 60 100 150 1e30} {
      if {$slack < $bound} {
        dict incr histogram $bound
        break
      }
    }
    if {$slack < $threshold_margin || [output_slew $inst] > $downsize_slew} {
      continue
    }
    set choices {}
    foreach vt {R L} {
      set name ${function}_ASAP7_75t_$vt
      set barred [expr {![llength [get_lib_cells -quiet $name]]}]
      foreach dont_use $dont_use_layout {
        if {[string match $dont_use $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        lappend choices $name
      }
    }
    if {[llength $choices]} {
      dict set steps [$inst getName] [concat $choices [$master getName]]
    }
  }
  set line "eco: SLVT cells by setup slack at their outputs:"
  foreach bound {25 40 60 100 150 1e30} {
    set count [expr {[dict exists $histogram $bound] ? [dict get $histogram $bound] : 0}]
    append line [expr {$bound < 1e6 ? " $count under $bound ps," : " $count at 150 ps or more"}]
  }
  puts $line
  puts $::report $line
  dict for {name choices} $steps {
    replace_cell [get_cells $name] [get_lib_cells [lindex $choices 0]]
  }
  while {1} {
    set failing [dict create]
    dict for {name choices} $steps {
      if {[llength $choices] < 2} {
        continue
      }
      set inst [[ord::get_db_block] findInst $name]
      if {[output_slack $inst] < $threshold_margin} {
        dict set failing $name 1
      } elseif {[output_slew $inst] > $downsize_slew} {
        dict set failing $name 2
      }
    }
    if {![dict size $failing]} {
      break
    }

    # Step back one cell on each path under the margin, the one whose arc is slowest
    set chosen [dict create]
    dict for {name why} $failing {
      if {$why == 2} {
        dict set chosen $name 1
      }
    }
    foreach path [find_timing_paths -path_delay max -slack_max $threshold_margin -group_path_count 1000000 \
                    -endpoint_path_count 1] {
      set pick ""
      set pick_delay -1e30
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set cell [get_property $pin instance]
        if {$cell ne "" && $previous ne "" && [get_property $pin direction] eq "output"} {
          set name [get_full_name $cell]
          if {[dict exists $failing $name] && $arrival - $previous > $pick_delay} {
            set pick $name
            set pick_delay [expr {$arrival - $previous}]
          }
        }
        set previous $arrival
      }
      if {$pick ne ""} {
        dict set chosen $pick 1
      }
    }
    if {![dict size $chosen]} {
      set chosen $failing
    }
    foreach name [dict keys $chosen] {
      set choices [lrange [dict get $steps $name] 1 end]
      replace_cell [get_cells $name] [get_lib_cells [lindex $choices 0]]
      dict set steps $name $choices
    }
  }
  set counts [dict create R 0 L 0 SL 0]
  dict for {name choices} $steps {
    regexp {_(R|L|SL)$} [lindex $choices 0] -> vt
    dict incr counts $vt
  }
  return [list [dict size $steps] [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
}

# Repair hold with the delay cells freed
proc repair_hold {} {
  global hold_cells hold_margin_eco setup_margin_eco hold_repair_options
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $hold_margin_eco -setup_margin $setup_margin_eco {*}$hold_repair_options
  set_dont_use [get_lib_cells $hold_cells]
}

# Run one round of changes: remove the given cells, raise thresholds, size down or repair if asked,
# place, put the decaps back, route, extract
# remove_fillers also takes out every decap, so each round places them again by their rule
# before its detailed routing. The decap script runs at the top level, where its settings live.
proc eco_round {tag spare repair {downsize 0} {thresholds 0}} {
  global extraction_rules setup_margin_eco eco_rounds slew_margin_eco
  incr eco_rounds
  remove_fillers
  set before [eco_snapshot]
  global_route -start_incremental
  if {[llength $spare]} {
    remove_buffers {*}[lmap inst $spare {$inst getName}]
  }
  if {$thresholds} {
    set line [format "eco: %d SLVT cells tried at a higher threshold: %d RVT, %d LVT, %d kept SLVT" \
      {*}[raise_thresholds]]
    puts $line
    puts $::report $line
  }
  if {$downsize} {
    set line [format "eco: %d cells sized down, %d of them taken back" {*}[size_down]]
    puts $line
    puts $::report $line
  }
  if {$repair} {
    repair_clock_slews
    repair_design -slew_margin $slew_margin_eco
    repair_timing -setup -setup_margin $setup_margin_eco
    repair_hold
    repair_design -slew_margin $slew_margin_eco
  }
  eco_place $before
  uplevel #0 [list source $::decap_script]
  eco_route $before
  extract_parasitics -for_timing -ext_model_file $extraction_rules
  eco_constraints
  eco_timing $tag
}

set report [open $stage_dir/eco_report.txt w]

# Time the routed layout on extracted wires
extract_parasitics -for_timing -ext_model_file $extraction_rules
eco_constraints
set counts [eco_timing routed]
report_checks -path_delay max -format full -fields {cap slew fanout net} -digits 1 > $stage_dir/paths_routed.txt
report_checks -path_delay min -format full -fields {cap slew fanout net} -digits 1 >> $stage_dir/paths_routed.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits_routed.txt
eco_hold_classes routed
set area_before [sta::format_area [rsz::design_area] 1]
set eco_rounds 0

# Repair what violates
set round 0
while {[eco_violates $counts] && $round < $rounds_max} {
  incr round
  set counts [eco_round repair$round {} 1]
}

# Take out the hold buffers that the extracted wires show to be spare, size down cells with
# setup slack to spare, and repair again
# This is done once for a routed layout, and the database keeps a mark of it, so that a later ECO
# on it repairs only what violates.
if {[odb::dbBoolProperty_find $block eco_recovered] eq "NULL"} {
  set spare [spare_hold_buffers]
  set line [format "eco: %d hold buffers are spare on extracted wires" [llength $spare]]
  puts $line
  puts $report $line
  set counts [eco_round recover $spare 0 1]
  odb::dbBoolProperty_create $block eco_recovered 1
  set round 0
  while {[eco_violates $counts] && $round < $rounds_max} {
    incr round
    set counts [eco_round again$round {} 1]
  }

  # Raise the thresholds of SLVT cells with setup slack to spare, once the resized cells' nets are
  # routed again, so that the slack read is the routed layout's own
  set counts [eco_round thresholds {} 0 0 1]
  set round 0
  while {[eco_violates $counts] && $round < $rounds_max} {
    incr round
    set counts [eco_round last$round {} 1]
  }
}

# Say so when the routed layout needed nothing
if {!$eco_rounds} {
  puts $report "eco: nothing violates and no hold buffer is spare, so the routed layout is kept as it is"
  puts "eco: nothing violates and no hold buffer is spare, so the routed layout is kept as it is"
}

# Fill the rows and count what the router left
set markers 0
if {$eco_rounds} {
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  check_placement
  set file [open $stage_dir/drc.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "violation type*" [string trim $line]]} {
      incr markers
    }
  }
  close $file
}

# Report and stop on anything left
eco_hold_classes eco
report_checks -path_delay max -format full -fields {cap slew fanout net} -digits 1 > $stage_dir/paths_eco.txt
report_checks -path_delay min -format full -fields {cap slew fanout net} -digits 1 >> $stage_dir/paths_eco.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits_eco.txt
set line [format "eco: cell area %s um2 before, %s um2 after, %d router markers" \
  $area_before [sta::format_area [rsz::design_area] 1] $markers]
puts $line
puts $report $line
close $report
set figures [open $stage_dir/figures.txt w]
puts $figures "router_markers $markers"
puts $figures "wns [sta::worst_slack -max]"
puts $figures "tns [sta::total_negative_slack -max]"
puts $figures "worst_hold [sta::worst_slack -min]"
close $figures
if {[eco_violates $counts]} {
  error "eco: violations remain after $rounds_max rounds, see $stage_dir/eco_report.txt"
}
if {$markers} {
  error "eco: $markers router markers, see $stage_dir/drc.rpt"
}
source [file dirname [info script]]/save.tcl
