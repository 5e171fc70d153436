# Hold path reports of listed ends

# Return the pin or port of a name as a timer prints it
# Brackets in an instance name are escaped, while a port of a bus is found by its index.
proc hold_object {name} {
  set command [expr {[string first / $name] >= 0 ? "get_pins" : "get_ports"}]
  set found [$command -quiet [string map {[ \\[ ] \\]} $name]]
  if {![llength $found]} {
    set found [$command -quiet $name]
  }
  if {[llength $found] != 1} {
    error "hold_paths: $name names [llength $found] objects"
  }
  return $found
}

# Write, for each end in a list (end, start, slack in ns), its worst hold path and its worst hold
# path from the listed start, clock paths expanded
# The second path is the one taken apart, so that both timers are compared on the same cells even
# where one of them finds another start worse.
proc write_hold_paths {list_file paths_file options} {
  set ends 0
  set input [open $list_file]
  set output [open $paths_file w]
  foreach line [split [read $input] \n] {
    if {$line eq ""} {
      continue
    }
    lassign [split $line \t] end start
    set end_object [hold_object $end]
    set start_object [hold_object $start]
    set from [expr {[string first / $start] >= 0 ? "-through" : "-from"}]
    foreach {kind selection} [list worst {} from [list $from $start_object]] {
      # Pass the command whole, since OpenROAD runs it in a scope of its own
      with_output_to_variable text [list report_checks -path_delay min {*}$selection -to $end_object {*}$options \
        -format full_clock_expanded -fields {input_pins} -digits 3]
      if {![string match "*slack (*" $text]} {
        error "hold_paths: no hold path to $end ($kind)"
      }
      puts $output "hold_paths: $kind $end"
      puts $output [string trim $text]
    }
    incr ends
  }
  close $input
  puts $output "hold_paths: end of $ends ends"
  close $output
  puts "hold_paths: $ends ends written to $paths_file"
}
