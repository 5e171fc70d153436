# Tree stage counted step by step

# Count the cells of both clock trees by master, from the ports through buffers, inverters and gates
proc count_tree {step} {
  set block [ord::get_db_block]
  foreach clock {clk axi_clk} {
    set masters [dict create]
    set queue [list [[$block findBTerm $clock] getNet]]
    set seen [dict create]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach term [$net getITerms] {
        set inst [$term getInst]
        set name [[$inst getMaster] getName]
        if {![$term isInputSignal] || ![regexp {^(BUF|INV|HB|ICG)} $name] || [dict exists $seen $inst]} {
          continue
        }
        dict set seen $inst 1
        dict incr masters [regsub {_ASAP7_75t_\w+$} $name ""]
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    set counts {}
    set total 0
    foreach master [lsort [dict keys $masters]] {
      lappend counts "$master [dict get $masters $master]"
      if {![string match ICG* $master]} {
        incr total [dict get $masters $master]
      }
    }
    puts "cts_steps: after $step, $clock has $total buffers and inverters: [join $counts {, }]"
  }
}

# Append trial options to the tree builder's call; a later option overrides the flow's own
set tree_trial {}
if {[info exists ::env(TREE_TRIAL_OPTIONS)]} {
  set tree_trial $::env(TREE_TRIAL_OPTIONS)
  puts "cts_steps: clock_tree_synthesis gets $tree_trial"
}

# Wrap the steps that build or change the trees, then run the tree stage unchanged
foreach command {clock_tree_synthesis repair_clock_tree repair_design repair_timing detailed_placement} {
  rename $command step_$command
  proc $command {args} [string map [list COMMAND $command] {
    if {"COMMAND" eq "clock_tree_synthesis"} {
      lappend args {*}$::tree_trial
    }
    step_COMMAND {*}$args
    count_tree COMMAND
  }]
}
source $::env(TREE_STAGE)
