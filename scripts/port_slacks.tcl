# Port slacks of the views

source [file dirname [info script]]/../flow/settings.tcl
set top $::env(TOP)
set views_dir $::env(VIEWS_DIR)
set corner [string toupper $::env(VIEW_CORNER)]
set tag [string tolower $corner]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set result_file $::env(PORT_SLACKS)
set probes [expr {[info exists ::env(PORT_PROBES)] ? $::env(PORT_PROBES) : ""}]
foreach probe $probes {
  if {$probe ni {no_spef no_crpr no_load no_derate}} {
    error "port_slacks: unknown probe $probe, not one of no_spef no_crpr no_load no_derate"
  }
}
puts "port_slacks: $mode constraints at $corner, probes: [expr {$probes eq "" ? "none" : $probes}]"

# Read the kit, the routed netlist and its parasitics
# sta has no LEF reader, and timing needs none.
if {[info commands read_lef] ne ""} {
  read_lef $tech_lef
  foreach file [cell_lefs $layout_flavours] {
    read_lef $file
  }
}
foreach file [corner_libs $corner $layout_flavours] {
  read_liberty $file
}
read_verilog $views_dir/$top.v
link_design $top
if {"no_spef" ni $probes} {
  read_spef $views_dir/${top}_$tag.spef
}
read_sdc $views_dir/${top}_${mode}_$tag.sdc

# Apply the timer's own settings
if {[info exists ::env(TIMER_SETTINGS)] && $::env(TIMER_SETTINGS) ne ""} {
  puts "port_slacks: timer settings from $::env(TIMER_SETTINGS)"
  source $::env(TIMER_SETTINGS)
}

# Take out one effect at a time
if {"no_crpr" in $probes} {
  sta::set_crpr_enabled 0
}
if {"no_load" in $probes} {
  set_load 0 [all_outputs]
}
if {"no_derate" in $probes} {
  unset_timing_derate
}
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# Write each port's slacks and whether a timed path starts or ends there
# OpenROAD gives an input that starts no timed path a slack all the same (minus its input delay
# for setup) until a path search has passed it, so every slack is read before the paths are
# searched, and a figure only counts where a path exists. A clock port's slack is that of the
# worst path of its clock.
set slacks {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni {VDD VSS}} {
    dict set slacks $name [list [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]]
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set lines {}
set untimed 0
dict for {name figures} $slacks {
  if {$name in $clock_ports} {
    set timed clock
  } else {
    set side [expr {[lindex $figures 0] eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $side [get_ports $name] -path_delay min_max]
    set timed [expr {[llength $paths] ? "path" : "none"}]
  }
  if {$timed eq "none"} {
    incr untimed
  }
  lappend lines [list $name {*}$figures $timed]
}
set file [open $result_file w]
puts $file [join [lsort -index 0 $lines] \n]
close $file
puts "port_slacks: [llength $lines] ports written to $result_file, $untimed with no timed path"
