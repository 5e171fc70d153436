# Check that the planted faults are mended

set clock_tree_built 1
source [file dirname [info script]]/../flow/setup.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
reread_constraints

# Compare each planted end's slack with its slack after the ECO
set file [open $::env(PLANTED)]
set lines [split [string trim [read $file]] \n]
close $file
if {![llength $lines]} {
  error "eco_fault_check: no planted faults listed in $::env(PLANTED)"
}
set failed 0
foreach line $lines {
  lassign $line kind end planted
  set now [get_property [get_pins $end] [expr {$kind eq "hold" ? "slack_min" : "slack_max"}]]
  set verdict [expr {$planted < 0 && $now >= 0 ? "mended" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "eco_fault_check: %-5s %-60s planted %7.1f ps, now %7.1f ps, %s" $kind $end $planted $now $verdict]
}
if {$failed} {
  error "eco_fault_check: $failed of [llength $lines] planted faults not mended"
}
puts "eco_fault_check: all [llength $lines] planted faults mended"
