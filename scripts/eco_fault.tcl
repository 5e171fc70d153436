# Planted faults for the ECO stage

set clock_tree_built 1
source [file dirname [info script]]/../flow/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Pick the hold buffers whose ends then miss hold, one buffer next to each of eight registers
# The timer's figure for a removed buffer is only a forecast: in run r18 one end planted this way
# read +2.2 ps once its net was routed again. Only the ends that miss hold on the extracted
# wires are listed as planted.
set hold_faults 8
set hold_faults_min 3
set picked {}
set ends {}
foreach inst [$block getInsts] {
  if {[llength $picked] == $hold_faults || ![string match hold* [$inst getName]]} {
    continue
  }
  set load [lindex [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }] 0]
  if {$load eq "" || [[$load getInst] findITerm D] eq "NULL" || [[$load getMTerm] getName] ni {D SI}} {
    continue
  }
  set end [[$load getInst] getName]/[[$load getMTerm] getName]
  set slack [get_property [get_pins $end] slack_min]
  set delay [expr {[get_property [get_pins [$inst getName]/Y] arrival_min_rise] -
                   [get_property [get_pins [$inst getName]/A] arrival_min_rise]}]
  if {$end ni $ends && $delay > $slack + 3.0} {
    lappend picked $inst
    lappend ends $end
  }
}

# Give the cells of the worst setup path the slowest threshold voltage of their footprint, and
# the largest ones the smallest size too, until the timer has the path miss by 20 ps
# The worst path may end at an output port, which the check cannot take, so the worst one that
# ends at a register pin is slowed.
set path ""
foreach candidate [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100 -endpoint_path_count 1] {
  if {[string first / [get_full_name [get_property $candidate endpoint]]] >= 0} {
    set path $candidate
    break
  }
}
if {$path eq ""} {
  error "eco_fault: none of the 100 worst setup paths ends at a register pin"
}
set setup_end [get_full_name [get_property $path endpoint]]
set candidates {}
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  set cell [get_property $pin instance]
  if {$cell eq "" || [get_property $pin direction] ne "output" || [get_property $cell is_sequential]} {
    continue
  }
  set master [get_property $cell ref_name]
  if {[regexp {^([A-Za-z0-9]+?x[0-9]+f?)_ASAP7_75t_(L|SL)$} $master -> function vt] &&
      [llength [get_lib_cells -quiet ${function}_ASAP7_75t_R]]} {
    lappend candidates [list [get_full_name $cell] ${function}_ASAP7_75t_R $master]
  }
}
set slowed {}
foreach change $candidates {
  if {[get_property [get_pins $setup_end] slack_max] < -20.0} {
    break
  }
  replace_cell [get_cells [lindex $change 0]] [get_lib_cells [lindex $change 1]]
  lappend slowed $change
}

# Plant them and route the nets they touch
set touched {}
foreach inst $picked {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
foreach change $slowed {
  foreach iterm [[$block findInst [lindex $change 0]] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
remove_fillers
global_route -start_incremental
remove_buffers {*}[lmap inst $picked {$inst getName}]
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source [file dirname [info script]]/../flow/decap.tcl
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Report what was planted, and stop unless enough ends miss
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
reread_constraints
set out [open $stage_dir/planted.txt w]
set planted 0
foreach end $ends {
  set slack [get_property [get_pins $end] slack_min]
  if {$slack < 0} {
    puts $out [format "hold %s %.1f" $end $slack]
    incr planted
  } else {
    puts [format "eco_fault: %s reads %.1f ps once routed, not listed" $end $slack]
  }
}
set setup_slack [get_property [get_pins $setup_end] slack_max]
puts $out [format "setup %s %.1f" $setup_end $setup_slack]
close $out
if {$planted < $hold_faults_min || $setup_slack >= 0} {
  error "eco_fault: $planted hold ends and a setup end at [format %.1f $setup_slack] ps miss, too few to judge the ECO stage"
}
puts "eco_fault: removed [llength $picked] hold buffers and slowed [llength $slowed] cells"
puts [exec cat $stage_dir/planted.txt]
write_db $stage_dir/$top.odb
