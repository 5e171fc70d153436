# Hand-off views

source [file dirname [info script]]/settings.tcl
set top $::env(TOP)
set stage_dir $::env(STAGE_DIR)
set corner [string toupper $::env(VIEW_CORNER)]
if {$corner ni {SS TT FF}} {
  error "views: VIEW_CORNER is $::env(VIEW_CORNER), not one of SS, TT or FF"
}
set tag [string tolower $corner]
set work_dir $stage_dir/$tag
file mkdir $work_dir
set mode_sdc [dict create func $::env(SDC_FILE) shift $::env(VIEW_SHIFT_SDC)]

# Read one corner's libraries and the routed database
# The layout stages load two corners. Only this corner is read here, so that the early and late
# figures of the model both come from it.
foreach file [corner_libs $corner $layout_flavours] {
  read_liberty $file
}
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# Return the lines of a constraints file
proc read_lines {file_name} {
  set file [open $file_name]
  set lines [split [read -nonewline $file] \n]
  close $file
  return $lines
}

# Copy the functional constraints without the port drivers, with the tree built
# The top drives the ports with its own cells, so the model must not count a driving cell into
# the input arcs.
set lines [read_lines [dict get $mode_sdc func]]
set sdc_copy $work_dir/func.sdc
set copy [open $sdc_copy w]
puts $copy [lindex $lines 0]
puts $copy "set clock_tree_built 1"
set dropping 0
set dropped 0
foreach line [lrange $lines 1 end] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    set dropping 1
    incr dropped
  }
  if {!$dropping} {
    puts $copy $line
  }
  if {![string match {*\\} $line]} {
    set dropping 0
  }
}
close $copy
puts "views: $sdc_copy written, $dropped set_driving_cell commands left out"

# Count the signal nets that have no wires
set signal_nets 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "views: $unrouted of $signal_nets signal nets have no wires"

# Extract the routed wires, or estimate them from the placement where that is asked for
# The kit has a single rule set, so the three corners' SPEF files hold the same parasitics.
if {!$unrouted} {
  set spef $stage_dir/${top}_$tag.spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} elseif {[info exists ::env(VIEW_PLACEMENT_ESTIMATES)] && $::env(VIEW_PLACEMENT_ESTIMATES) eq "1"} {
  puts "views: WARNING timing from placement estimates, no SPEF written"
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  error "views: $unrouted signal nets are not routed, so no view is written from this database"
}

# Read the constraints once the wires are known
# The port budgets count from the register nearest the mean clock arrival, which is chosen as
# the file is read.
read_sdc $sdc_copy

# Record every port's worst slack under the flow's own constraints
# The read-back check times the stand-alone constraints against these figures.
set slacks {}
foreach port [get_ports *] {
  lappend slacks [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
set slack_file [open $work_dir/port_slacks.txt w]
puts $slack_file [join [lsort -index 0 $slacks] \n]
close $slack_file

# Return the early and late clock arrival at the register that a clock's budgets count from
proc reference_arrival {clock} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "views: no reference register for $clock, so the clock tree is not seen"
  }
  set pin [lindex $words $at+1]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "views: no clock arrival at [get_full_name $pin]"
  }
  return [list [get_full_name $pin] $early $late]
}

# Return each output's clock path pessimism that the timer takes back, for setup and hold
# An output check against a -reference_pin is credited with the pessimism of the clock path that
# the reference register shares with the launching register. A plain number gets no credit, so
# the credit is measured here as the port's slack with that credit less its slack without it.
# Reading it off the worst path alone was not enough: at FF in run r14, out_valid's worst hold
# path had 10.9 ps of credit, and a path from another register, with 17.0 ps, became the worst
# once the credit was gone, so the plain number gave 5.3 ps less slack than the flow.
proc output_slacks {} {
  set slacks {}
  foreach port [all_outputs] {
    dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}
proc output_credits {} {
  set credited [output_slacks]
  sta::set_crpr_enabled 0
  set plain [output_slacks]
  sta::set_crpr_enabled 1
  set credits {}
  dict for {port pair} $credited {
    set pair_plain [dict get $plain $port]
    set credit {}
    foreach with $pair without $pair_plain {
      if {![string is double -strict $with] || ![string is double -strict $without] || abs($with) > 1e20} {
        set credit {}
        break
      }
      if {$with < $without - 1e-3} {
        error "views: $port has less slack with the clock path credit than without it"
      }
      lappend credit [expr {max(0.0, $with - $without)}]
    }
    if {[llength $credit] == 2} {
      dict set credits $port $credit
    }
  }
  return $credits
}

# Return the port delays of a constraints file in order, each with its port names
# The file is run in an interpreter of its own in which only get_ports reaches the design.
proc ignore_command {args} {}
proc port_names {args} {
  lmap port [get_ports {*}$args] { get_full_name $port }
}
proc record_delay {direction args} {
  set side [expr {"-min" in $args ? "min" : "max"}]
  lappend ::recorded_delays [list $direction $side [lindex $args end-1] [concat {*}[lindex $args end]]]
}
proc port_delays {source_file} {
  set ::recorded_delays {}
  set child [interp create]
  foreach command {create_clock set_clock_uncertainty set_propagated_clock all_clocks get_clocks
                   set_case_analysis set_timing_derate set_driving_cell set_load all_inputs
                   all_outputs get_lib_cells source set_max_transition set_max_fanout current_design} {
    interp alias $child $command {} ignore_command
  }
  interp alias $child get_ports {} port_names
  interp alias $child at_mean_arrival {} list -clock
  interp alias $child set_input_delay {} record_delay input
  interp alias $child set_output_delay {} record_delay output
  $child eval [join [read_lines $source_file] \n]
  interp delete $child
  return $::recorded_delays
}

# Write a mode's constraints with the port budgets as plain numbers against the clock ports
# An input budget adds the reference register's late arrival to -max and its early arrival to
# -min. An output budget takes off the early arrival and the shared clock path from -max, and
# the late arrival less the shared path from -min, which is how the timer counts a -reference_pin.
# Outputs whose shared path differs from most of their line's get a line of their own.
proc write_view_sdc {source_file view_file arrivals credits} {
  global corner
  set lines [read_lines $source_file]
  set delays [port_delays $source_file]
  set out [open $view_file w]
  puts $out [lindex $lines 0]
  puts $out "# Written by flow/views.tcl from [file tail $source_file] for the routed layout at $corner"
  puts $out "set clock_tree_built 1"
  set clock_of {}
  set dropping 0
  set budgets 0
  foreach line [lrange $lines 1 end] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      set dropping 1
    }
    if {$dropping} {
      set dropping [string match {*\\} $line]
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
      dict set clock_of $name $clock
      continue
    }
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
      puts $out "# The budgets below are numbers against the clock ports. Each counts from the clock"
      puts $out "# arrival at $corner at the register nearest the mean (early for -min inputs and -max"
      puts $out "# outputs, late for the others). An output's number also takes back the clock path"
      puts $out "# that the launching register shares with that register, as the comment gives."
      dict for {clock times} $arrivals {
        lassign $times pin early late
        puts $out [format "# %s: %.1f ps early, %.1f ps late, at %s" $clock $early $late $pin]
      }
      continue
    }
    if {[regexp {^(\s*)set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$} $line \
           -> indent direction name side budget ports]} {
      set delays [lassign $delays recorded]
      lassign $recorded recorded_direction recorded_side recorded_budget names
      if {![dict exists $clock_of $name] || ![string is double -strict $budget]
          || "$recorded_direction $recorded_side $recorded_budget" ne "$direction $side $budget"} {
        error "views: $source_file: cannot write this budget as a number: $line"
      }
      set clock [dict get $clock_of $name]
      lassign [dict get $arrivals $clock] pin early late
      incr budgets
      if {$direction eq "input"} {
        set delay [expr {$budget + ($side eq "max" ? $late : $early)}]
        puts $out [format "%sset_input_delay -clock %s -%s %.1f %s ;# budget %s" \
          $indent $clock $side $delay $ports $budget]
        continue
      }

      # Group the outputs by their shared clock path, the largest group first
      # Outputs with no timed path join the largest group.
      set groups {}
      set untimed {}
      foreach port $names {
        if {[dict exists $credits $port]} {
          set shared [lindex [dict get $credits $port] [expr {$side eq "max" ? 0 : 1}]]
          dict lappend groups [format %.1f $shared] $port
        } else {
          lappend untimed $port
        }
      }
      if {![dict size $groups]} {
        set groups [dict create 0.0 {}]
      }
      set sizes [lmap {key members} $groups { list [llength $members] $key }]
      set sorted {}
      foreach pair [lsort -integer -decreasing -index 0 $sizes] {
        dict set sorted [lindex $pair 1] [dict get $groups [lindex $pair 1]]
      }
      set groups $sorted
      dict lappend groups [lindex [dict keys $groups] 0] {*}$untimed
      set first 1
      dict for {shared members} $groups {
        if {$side eq "max"} {
          set delay [expr {$budget - $early - $shared}]
        } else {
          set delay [expr {$budget - $late + $shared}]
        }
        set target [expr {$first ? $ports : "\[get_ports {[join $members]}\]"}]
        puts $out [format "%sset_output_delay -clock %s -%s %.1f %s ;# budget %s, shared %s" \
          $indent $clock $side $delay $target $budget $shared]
        set first 0
      }
      continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$|/opt/} $line]} {
      error "views: $source_file: line not understood for the stand-alone view: $line"
    }
    puts $out $line
  }
  close $out
  if {!$budgets || [llength $delays]} {
    error "views: $source_file: $budgets budgets written, [llength $delays] port delays left over"
  }
  puts "views: $view_file written, $budgets budgets as numbers"
}

# Write the functional constraints, then the shift constraints with scan_en held high
# The clock tree is the same in both modes, but the mean arrival is taken over the registers
# that each mode clocks.
set ::clock_tree_built 1
foreach mode {func shift} {
  if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
  }
  set arrivals {}
  foreach clock {clk axi_clk} {
    dict set arrivals $clock [reference_arrival $clock]
  }
  write_view_sdc [dict get $mode_sdc $mode] $stage_dir/${top}_${mode}_$tag.sdc $arrivals [output_credits]
}

# Leave scan_en free for the model, as in the layout stages
# Held at 0 it would have no arcs in the model.
unset_case_analysis [get_ports scan_en]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the abstract and netlist in the slow corner's session only
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$top.lef

  # Leave out fill and tap cells, which have no timing view
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $stage_dir/$top.v
}

# Write the timing model last, since it marks the corner as done
write_timing_model -library_name ${top}_$tag $stage_dir/${top}_$tag.lib
puts "views: $corner views written to $stage_dir"
