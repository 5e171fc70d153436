# Synthesis at the SS corner

source $::env(FLOW_SETTINGS)
set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

# Read libraries and LEFs
foreach file [corner_libs SS $synth_flavours] {
  read_liberty $file
}
set_dont_use $dont_use_synth
read_lef -tech $tech_lef
read_lef -library [cell_lefs $synth_flavours]
set_thread_count $::env(THREADS)

# Read the RTL
read_rtl -top $top {*}$::env(SYNTH_RTL)

# Name the resets
set_reset_inputs {rst_n axi_rst_n}

# Keep registers and their polarity, so that scan and equivalence see the RTL's flops
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Port budgets count from the mean clock arrival at the registers, not from the clock pin,
# so give the clocks zero latency to keep the tree's depth out of the port paths.
set_clock_latency 0 [all_clocks]

# Synthesize
puts "synth: mapping $top"
synthesize -stages $out_dir/stages -removed $out_dir/removed.txt
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage > $out_dir/usage.rpt
write_netlist -flat $out_dir/$top.v

# Count cells by type and threshold flavour
set by_type [dict create]
set by_flavour [dict create LVT 0 RVT 0 SLVT 0 macro 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr by_type $master
  switch -regexp -- $master {
    {_SL$} { dict incr by_flavour SLVT }
    {_L$} { dict incr by_flavour LVT }
    {_R$} { dict incr by_flavour RVT }
    default { dict incr by_flavour macro }
  }
}
set total [expr {[dict get $by_flavour LVT] + [dict get $by_flavour RVT] + [dict get $by_flavour SLVT]}]
set slvt_share [expr {double([dict get $by_flavour SLVT]) / $total}]
set report [open $out_dir/cells.rpt w]
puts $report "standard cells $total"
foreach flavour {LVT RVT SLVT macro} {
  set count [dict get $by_flavour $flavour]
  puts $report [format "%-6s %7d %6.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts $report ""
foreach master [lsort [dict keys $by_type]] {
  puts $report [format "%-28s %7d" $master [dict get $by_type $master]]
}
close $report
puts [format "synth: %d standard cells, SLVT %.1f%%" $total [expr {100.0 * $slvt_share}]]

# Stop if SLVT exceeds its share of the cells
if {$slvt_share > $slvt_share_max} {
  puts "synth: SLVT share above [expr {100 * $slvt_share_max}]%"
  exit 1
}
